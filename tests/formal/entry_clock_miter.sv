// Entry clock mutant against the bank

module entry_clock_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        lookup_valid,
  input logic [7:0]  lookup_set,
  input logic [19:0] lookup_ptag,
  input logic [1:0]  lookup_context,
  input logic        demote_valid,
  input logic [7:0]  demote_set,
  input logic [19:0] demote_ptag,
  input logic [1:0]  demote_context,
  input logic [1:0]  demote_slot_valid,
  input logic [7:0]  demote_offset,
  input logic [5:0]  demote_type,
  input logic [95:0] demote_target,
  input logic [1:0]  demote_usefulness,
  input logic        invalidate_valid,
  input logic [7:0]  invalidate_set,
  input logic [19:0] invalidate_ptag,
  input logic [1:0]  invalidate_context
);

  localparam int DEPTH = 12;
  localparam int ENTRY = 9;

  // result, drop and occupancy ports of one copy, and its scan outputs
  localparam int PORTS_W = 1 + 2 + 8 + 6 + 96 + 2 + 1 + 1 + 4 + 2;

  logic [PORTS_W-1:0] gold_ports;
  logic [PORTS_W-1:0] gate_ports;

  logic [3:0] distance;
  logic       entry_held;

  clock_toggle u_clock (
    .clk (clk)
  );

  // both copies in functional mode with the same inputs
  btb_bank u_gold (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .scan_in                  (2'b00),
    .scan_out                 (gold_ports[1:0]),
    .lookup_valid             (lookup_valid),
    .lookup_set               (lookup_set),
    .lookup_ptag              (lookup_ptag),
    .lookup_context           (lookup_context),
    .result_hit               (gold_ports[2]),
    .result_slot_valid        (gold_ports[4:3]),
    .result_offset            (gold_ports[12:5]),
    .result_type              (gold_ports[18:13]),
    .result_target            (gold_ports[114:19]),
    .result_usefulness        (gold_ports[116:115]),
    .demote_valid             (demote_valid),
    .demote_set               (demote_set),
    .demote_ptag              (demote_ptag),
    .demote_context           (demote_context),
    .demote_slot_valid        (demote_slot_valid),
    .demote_offset            (demote_offset),
    .demote_type              (demote_type),
    .demote_target            (demote_target),
    .demote_usefulness        (demote_usefulness),
    .invalidate_valid         (invalidate_valid),
    .invalidate_set           (invalidate_set),
    .invalidate_ptag          (invalidate_ptag),
    .invalidate_context       (invalidate_context),
    .event_demote_dropped     (gold_ports[117]),
    .event_invalidate_dropped (gold_ports[118]),
    .event_queue_occupancy    (gold_ports[122:119])
  );

  mutant_btb_bank u_gate (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (1'b0),
    .scan_in                  (2'b00),
    .scan_out                 (gate_ports[1:0]),
    .lookup_valid             (lookup_valid),
    .lookup_set               (lookup_set),
    .lookup_ptag              (lookup_ptag),
    .lookup_context           (lookup_context),
    .result_hit               (gate_ports[2]),
    .result_slot_valid        (gate_ports[4:3]),
    .result_offset            (gate_ports[12:5]),
    .result_type              (gate_ports[18:13]),
    .result_target            (gate_ports[114:19]),
    .result_usefulness        (gate_ports[116:115]),
    .demote_valid             (demote_valid),
    .demote_set               (demote_set),
    .demote_ptag              (demote_ptag),
    .demote_context           (demote_context),
    .demote_slot_valid        (demote_slot_valid),
    .demote_offset            (demote_offset),
    .demote_type              (demote_type),
    .demote_target            (demote_target),
    .demote_usefulness        (demote_usefulness),
    .invalidate_valid         (invalidate_valid),
    .invalidate_set           (invalidate_set),
    .invalidate_ptag          (invalidate_ptag),
    .invalidate_context       (invalidate_context),
    .event_demote_dropped     (gate_ports[117]),
    .event_invalidate_dropped (gate_ports[118]),
    .event_queue_occupancy    (gate_ports[122:119])
  );

  // give both copies of each memory the same read word
  always_comb begin
    assume (u_gold.u_tag_ram.rd_out == u_gate.u_tag_ram.rd_out);
    assume (u_gold.u_replace_ram.rd_out == u_gate.u_replace_ram.rd_out);
  end

  for (genvar way = 0; way < 4; way++) begin : g_target_word
    always_comb begin
      assume (u_gold.g_target[way].u_target_ram.rd_out == u_gate.g_target[way].u_target_ram.rd_out);
    end
  end

  // compare the ports
  always_comb begin
    assert (gold_ports == gate_ports);
  end

  // Compare the memory pins that decide what a memory holds and returns. The address and data of an
  // idle memory are free to differ.
  always_comb begin
    assert (u_gold.u_tag_ram.ce_in == u_gate.u_tag_ram.ce_in);
    if (u_gold.u_tag_ram.ce_in) begin
      assert (u_gold.u_tag_ram.we_in == u_gate.u_tag_ram.we_in);
      assert (u_gold.u_tag_ram.addr_in == u_gate.u_tag_ram.addr_in);
      if (u_gold.u_tag_ram.we_in) begin
        assert (u_gold.u_tag_ram.wd_in == u_gate.u_tag_ram.wd_in);
      end
    end
    assert (u_gold.u_replace_ram.ce_in == u_gate.u_replace_ram.ce_in);
    if (u_gold.u_replace_ram.ce_in) begin
      assert (u_gold.u_replace_ram.we_in == u_gate.u_replace_ram.we_in);
      assert (u_gold.u_replace_ram.addr_in == u_gate.u_replace_ram.addr_in);
      if (u_gold.u_replace_ram.we_in) begin
        assert (u_gold.u_replace_ram.wd_in == u_gate.u_replace_ram.wd_in);
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_target_pins
    always_comb begin
      assert (u_gold.g_target[way].u_target_ram.ce_in == u_gate.g_target[way].u_target_ram.ce_in);
      if (u_gold.g_target[way].u_target_ram.ce_in) begin
        assert (u_gold.g_target[way].u_target_ram.we_in == u_gate.g_target[way].u_target_ram.we_in);
        assert (u_gold.g_target[way].u_target_ram.addr_in == u_gate.g_target[way].u_target_ram.addr_in);
        if (u_gold.g_target[way].u_target_ram.we_in) begin
          assert (u_gold.g_target[way].u_target_ram.wd_in == u_gate.g_target[way].u_target_ram.wd_in);
        end
      end
    end
  end

  // Compare every register but entry 9 and the sampled written bit, which the mutant may change while
  // nothing reads them. Saying so makes the induction close in a few steps.
  always_comb begin
    assert (u_gold.u_lookup.read_valid == u_gate.u_lookup.read_valid);
    assert (u_gold.u_lookup.read_set == u_gate.u_lookup.read_set);
    assert (u_gold.u_lookup.input_ptag == u_gate.u_lookup.input_ptag);
    assert (u_gold.u_lookup.input_context == u_gate.u_lookup.input_context);
    assert (u_gold.u_lookup.compare_valid == u_gate.u_lookup.compare_valid);
    assert (u_gold.u_lookup.compare_ptag == u_gate.u_lookup.compare_ptag);
    assert (u_gold.u_lookup.compare_context == u_gate.u_lookup.compare_context);
    assert (u_gold.u_lookup.select_hit == u_gate.u_lookup.select_hit);
    assert (u_gold.u_lookup.select_slot_valid == u_gate.u_lookup.select_slot_valid);
    assert (u_gold.u_lookup.select_offset == u_gate.u_lookup.select_offset);
    assert (u_gold.u_lookup.select_type == u_gate.u_lookup.select_type);
    assert (u_gold.u_lookup.select_target == u_gate.u_lookup.select_target);
    assert (u_gold.u_lookup.select_usefulness == u_gate.u_lookup.select_usefulness);

    assert (u_gold.u_queue.demote_arrival == u_gate.u_queue.demote_arrival);
    assert (u_gold.u_queue.demote_arrival_set == u_gate.u_queue.demote_arrival_set);
    assert (u_gold.u_queue.demote_arrival_ptag == u_gate.u_queue.demote_arrival_ptag);
    assert (u_gold.u_queue.demote_arrival_context == u_gate.u_queue.demote_arrival_context);
    assert (u_gold.u_queue.demote_arrival_payload == u_gate.u_queue.demote_arrival_payload);
    assert (u_gold.u_queue.invalidate_arrival == u_gate.u_queue.invalidate_arrival);
    assert (u_gold.u_queue.invalidate_arrival_set == u_gate.u_queue.invalidate_arrival_set);
    assert (u_gold.u_queue.invalidate_arrival_ptag == u_gate.u_queue.invalidate_arrival_ptag);
    assert (u_gold.u_queue.invalidate_arrival_context == u_gate.u_queue.invalidate_arrival_context);
    assert (u_gold.u_queue.occupancy == u_gate.u_queue.occupancy);
    assert (u_gold.u_queue.tail == u_gate.u_queue.tail);
    assert (u_gold.u_queue.head == u_gate.u_queue.head);

    assert (u_gold.u_update.state == u_gate.u_update.state);
    assert (u_gold.u_update.tag_data == u_gate.u_update.tag_data);
    assert (u_gold.u_update.replace_data == u_gate.u_update.replace_data);
    assert (u_gold.u_update.write_victim == u_gate.u_update.write_victim);

    assert (u_gold.u_written.written == u_gate.u_written.written);
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry_compare
    if (index != ENTRY) begin : g_other
      always_comb begin
        assert (u_gold.u_queue.g_entry[index].demote == u_gate.u_queue.g_entry[index].demote);
        assert (u_gold.u_queue.g_entry[index].set == u_gate.u_queue.g_entry[index].set);
        assert (u_gold.u_queue.g_entry[index].ptag == u_gate.u_queue.g_entry[index].ptag);
        assert (u_gold.u_queue.g_entry[index].context_id == u_gate.u_queue.g_entry[index].context_id);
        assert (u_gold.u_queue.g_entry[index].payload == u_gate.u_queue.g_entry[index].payload);
      end
    end
  end

  // keep the queue's pointers in range, and the update busy only with a queued operation
  always_comb begin
    assert (u_gold.u_queue.occupancy <= 4'(DEPTH));
    assert (u_gold.u_queue.head < 4'(DEPTH));
    assert (u_gold.u_queue.tail < 4'(DEPTH));
    assert (u_gold.u_queue.tail == 4'((u_gold.u_queue.head + u_gold.u_queue.occupancy) % DEPTH));
    if (u_gold.u_update.state != 2'd0) begin
      assert (u_gold.u_queue.occupancy != 4'd0);
    end
  end

  // entry 9 must agree while it holds a queued operation
  assign distance   = (u_gold.u_queue.head <= 4'(ENTRY)) ? 4'(ENTRY) - u_gold.u_queue.head
                                                          : 4'(ENTRY + DEPTH) - u_gold.u_queue.head;
  assign entry_held = u_gold.u_queue.occupancy > distance;

  always_comb begin
    if (entry_held) begin
      assert (u_gold.u_queue.g_entry[ENTRY].demote == u_gate.u_queue.g_entry[ENTRY].demote);
      assert (u_gold.u_queue.g_entry[ENTRY].set == u_gate.u_queue.g_entry[ENTRY].set);
      assert (u_gold.u_queue.g_entry[ENTRY].ptag == u_gate.u_queue.g_entry[ENTRY].ptag);
      assert (u_gold.u_queue.g_entry[ENTRY].context_id == u_gate.u_queue.g_entry[ENTRY].context_id);
      assert (u_gold.u_queue.g_entry[ENTRY].payload == u_gate.u_queue.g_entry[ENTRY].payload);
    end
  end

  // Reach entry 9 as the oldest operation and its write, a full queue, a drop and a bank hit, and show
  // that the mutant's entry 9 does change at another time than the bank's.
  always_comb begin
    cover (u_gold.u_queue.g_entry[ENTRY].set != u_gate.u_queue.g_entry[ENTRY].set);
    cover (u_gold.u_queue.head == 4'(ENTRY) && u_gold.u_queue.occupancy != 4'd0 && u_gold.u_update.tag_write);
    cover (u_gold.u_queue.occupancy == 4'(DEPTH));
    cover (gold_ports[117]);
    cover (gold_ports[2]);
  end

endmodule
