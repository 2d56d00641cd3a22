// Coalescing buffer age mutant against the buffer

module coalesce_age_miter
  import btb_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  core_rst_n,
  input logic                  scan_en,
  input logic                  allocate_enable,
  input logic [1:0]            retire_valid,
  input logic [2*RECORD_W-1:0] retire_record,
  input logic                  leave_ready
);

  localparam int ENTRIES = 8;
  localparam int ENTRY = 0;

  // ready, leaving entry and event ports of one copy
  localparam int PORTS_W = 1 + 1 + L1_SET_W + L1_TAG_W + CONTEXT_W + 2 + 2 * OFFSET_W + 2 * TYPE_W + 2 * TARGET_W + 2 + 1;

  logic [PORTS_W-1:0] gold_ports;
  logic [PORTS_W-1:0] gate_ports;
  logic [2:0]         gold_age;
  logic [2:0]         gate_age;

  clock_toggle u_clock (
    .clk (clk)
  );

  // both copies with the same inputs, scan enable and both resets included
  btb_coalesce u_gold (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .allocate_enable    (allocate_enable),
    .retire_valid       (retire_valid),
    .retire_record      (retire_record),
    .retire_ready       (gold_ports[0]),
    .leave_valid        (gold_ports[1]),
    .leave_ready        (leave_ready),
    .leave_set          (gold_ports[2 +: L1_SET_W]),
    .leave_tag          (gold_ports[8 +: L1_TAG_W]),
    .leave_context      (gold_ports[32 +: CONTEXT_W]),
    .leave_slot_valid   (gold_ports[34 +: 2]),
    .leave_offset       (gold_ports[36 +: 2 * OFFSET_W]),
    .leave_type         (gold_ports[44 +: 2 * TYPE_W]),
    .leave_target       (gold_ports[50 +: 2 * TARGET_W]),
    .event_merges       (gold_ports[146 +: 2]),
    .event_retire_stall (gold_ports[148])
  );

  mutant_btb_coalesce u_gate (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .allocate_enable    (allocate_enable),
    .retire_valid       (retire_valid),
    .retire_record      (retire_record),
    .retire_ready       (gate_ports[0]),
    .leave_valid        (gate_ports[1]),
    .leave_ready        (leave_ready),
    .leave_set          (gate_ports[2 +: L1_SET_W]),
    .leave_tag          (gate_ports[8 +: L1_TAG_W]),
    .leave_context      (gate_ports[32 +: CONTEXT_W]),
    .leave_slot_valid   (gate_ports[34 +: 2]),
    .leave_offset       (gate_ports[36 +: 2 * OFFSET_W]),
    .leave_type         (gate_ports[44 +: 2 * TYPE_W]),
    .leave_target       (gate_ports[50 +: 2 * TARGET_W]),
    .event_merges       (gate_ports[146 +: 2]),
    .event_retire_stall (gate_ports[148])
  );

  // compare the ports
  always_comb begin
    assert (gold_ports == gate_ports);
  end

  // Compare every register but entry 0's age, which the mutant counts in another order. Saying so makes
  // the induction close in a few steps.
  always_comb begin
    assert (u_gold.record_valid == u_gate.record_valid);
    assert (u_gold.discard == u_gate.discard);
    assert (u_gold.record_key == u_gate.record_key);
    assert (u_gold.record_slot == u_gate.record_slot);
    assert (u_gold.entry_valid == u_gate.entry_valid);
    assert (u_gold.older == u_gate.older);
    assert (u_gold.pick == u_gate.pick);
    assert (u_gold.need_room == u_gate.need_room);
    assert (u_gold.u_record_gate.u_icg.enable_latched == u_gate.u_record_gate.u_icg.enable_latched);
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry_compare
    always_comb begin
      assert (u_gold.g_entry[index].key_q == u_gate.g_entry[index].key_q);
      assert (u_gold.g_entry[index].slot_q == u_gate.g_entry[index].slot_q);
      assert (u_gold.g_entry[index].slot_valid_q == u_gate.g_entry[index].slot_valid_q);
      assert (u_gold.g_entry[index].u_entry_gate.u_icg.enable_latched
              == u_gate.g_entry[index].u_entry_gate.u_icg.enable_latched);
    end

    if (index != ENTRY) begin : g_other
      always_comb begin
        assert (u_gold.age[index] == u_gate.age[index]);
      end
    end
  end

  // The mutant counts entry 0 as 0, 5, 2, 7, 4, 1, 6, which is the buffer's count with bit 2 flipped at
  // every odd value. Both reach 6 on the same step and stay there, and a fresh entry restarts both at 0.
  assign gold_age = u_gold.age[ENTRY];
  assign gate_age = u_gate.age[ENTRY];

  always_comb begin
    assert (gate_age == (gold_age ^ {gold_age[0], 2'b00}));
  end

  // Reach entry 0 aged out while it holds a half-full block, and its leave, and show that the mutant's
  // count does differ from the buffer's.
  always_comb begin
    cover (gold_age != gate_age);
    cover (u_gold.entry_valid[ENTRY] && u_gold.aged[ENTRY] && !u_gold.full[ENTRY] && !u_gold.need_room);
    cover (u_gold.pick[ENTRY] && leave_ready && gold_ports[1]);
  end

endmodule
