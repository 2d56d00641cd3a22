// Fill tracker

module btb_tracker
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // new blocks from the coalescing buffer
  input  logic                  new_valid,
  output logic                  new_ready,
  input  logic [L1_SET_W-1:0]   new_set,
  input  logic [L1_TAG_W-1:0]   new_tag,
  input  logic [CONTEXT_W-1:0]  new_context,
  input  logic [1:0]            new_slot_valid,
  input  logic [2*OFFSET_W-1:0] new_offset,
  input  logic [2*TYPE_W-1:0]   new_type,
  input  logic [2*TARGET_W-1:0] new_target,

  // promotions from the second level
  input  logic                  promote_valid,
  input  logic [L1_SET_W-1:0]   promote_set,
  input  logic [L1_TAG_W-1:0]   promote_tag,
  input  logic [CONTEXT_W-1:0]  promote_context,
  input  logic [1:0]            promote_slot_valid,
  input  logic [2*OFFSET_W-1:0] promote_offset,
  input  logic [2*TYPE_W-1:0]   promote_type,
  input  logic [2*TARGET_W-1:0] promote_target,
  input  logic [USEFUL_W-1:0]   promote_usefulness,

  // oldest waiting block of each kind
  output logic                  new_head_valid,
  output logic [3:0]            new_head_index,
  output logic [L1_SET_W-1:0]   new_head_set,
  input  logic                  new_pop,
  output logic                  promote_head_valid,
  output logic [3:0]            promote_head_index,
  output logic [L1_SET_W-1:0]   promote_head_set,
  input  logic                  promote_pop,

  // entry read for the allocation pipeline
  input  logic [3:0]            read_index,
  output logic [L1_TAG_W-1:0]   read_tag,
  output logic [CONTEXT_W-1:0]  read_context,
  output logic [1:0]            read_slot_valid,
  output logic [2*OFFSET_W-1:0] read_offset,
  output logic [2*TYPE_W-1:0]   read_type,
  output logic [2*TARGET_W-1:0] read_target,
  output logic [USEFUL_W-1:0]   read_usefulness,

  // entry freed once its block is written
  input  logic                  release_valid,
  input  logic [3:0]            release_index,

  output logic [1:0]            event_drops
);

  localparam int ENTRIES = 16;
  localparam int INDEX_W = 4;
  localparam int KEY_W = L1_SET_W + L1_TAG_W + CONTEXT_W;
  localparam int QUEUE_W = INDEX_W + L1_SET_W;
  localparam int KIND_NEW = 0;
  localparam int KIND_PROMOTE = 1;

  typedef struct packed {
    logic [USEFUL_W-1:0]   usefulness;
    logic [2*TARGET_W-1:0] target;
    logic [2*TYPE_W-1:0]   slot_type;
    logic [2*OFFSET_W-1:0] offset;
    logic [1:0]            slot_valid;
    logic [KEY_W-1:0]      key;
  } entry_t;

  logic                             candidate_new_clk;
  logic                             candidate_promote_clk;
  logic                             candidate_new_valid;
  logic                             candidate_promote_valid;
  entry_t                           candidate_new;
  entry_t                           candidate_promote;
  logic [KEY_W-1:0]                 candidate_new_key;
  logic [KEY_W-1:0]                 candidate_promote_key;

  logic [ENTRIES-1:0]               entry_valid;
  entry_t [ENTRIES-1:0]             entry;
  logic [ENTRIES-1:0][KEY_W-1:0]    entry_key;
  logic [ENTRIES-1:0]               held_new;
  logic [ENTRIES-1:0]               held_promote;
  logic [ENTRIES-1:0]               held_next;

  logic [ENTRIES-1:0]               free;
  logic                             any_free;
  logic [ENTRIES-1:0]               low_free;
  logic [ENTRIES-1:0]               high_free;
  logic [INDEX_W-1:0]               low_index;
  logic [INDEX_W-1:0]               high_index;
  logic [ENTRIES-1:0]               entry_valid_next;
  logic [ENTRIES-1:0]               free_any;
  logic [ENTRIES-1:0]               free_two;
  logic                             single_free;
  logic                             contest;
  logic                             promote_turn;

  logic [ENTRIES-1:0]               new_match;
  logic [ENTRIES-1:0]               promote_match;
  logic [ENTRIES-1:0]               new_match_q;
  logic [ENTRIES-1:0]               promote_match_q;
  logic                             promote_same_q;
  logic                             new_found;
  logic                             promote_found;
  logic                             new_go;
  logic                             promote_room;
  logic                             promote_go;
  logic                             promote_full;
  logic                             decide_new_valid;
  logic                             decide_promote_valid;
  logic [QUEUE_W-1:0]               decide_new_data;
  logic [QUEUE_W-1:0]               decide_promote_data;
  logic                             new_insert;
  logic                             new_drop;
  logic                             promote_insert;
  logic                             promote_drop;
  logic [ENTRIES-1:0]               release_entry;

  logic [1:0]                       queue_write;
  logic [1:0]                       queue_push;
  logic [1:0]                       queue_pop;
  logic [1:0][QUEUE_W-1:0]          queue_data;
  logic [1:0]                       queue_head_valid;
  logic [1:0][QUEUE_W-1:0]          queue_head;

  logic [ENTRIES-1:0]               read_select;
  entry_t                           read_entry;

  // candidate registers
  assign new_ready = !candidate_new_valid || new_go;

  btb_clock_gate u_candidate_new_gate (
    .clk       (clk),
    .enable    (new_valid && new_ready),
    .scan_en   (scan_en),
    .gated_clk (candidate_new_clk)
  );

  btb_clock_gate u_candidate_promote_gate (
    .clk       (clk),
    .enable    (promote_valid),
    .scan_en   (scan_en),
    .gated_clk (candidate_promote_clk)
  );

  always_ff @(posedge candidate_new_clk) begin
    candidate_new.usefulness <= '0;
    candidate_new.target <= new_target;
    candidate_new.slot_type <= new_type;
    candidate_new.offset <= new_offset;
    candidate_new.slot_valid <= new_slot_valid;
    candidate_new.key <= {new_set, new_tag, new_context};
  end

  always_ff @(posedge candidate_promote_clk) begin
    candidate_promote.usefulness <= promote_usefulness;
    candidate_promote.target <= promote_target;
    candidate_promote.slot_type <= promote_type;
    candidate_promote.offset <= promote_offset;
    candidate_promote.slot_valid <= promote_slot_valid;
    candidate_promote.key <= {promote_set, promote_tag, promote_context};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      candidate_new_valid <= 1'b0;
      candidate_promote_valid <= 1'b0;
    end else begin
      candidate_new_valid <= (candidate_new_valid && !new_go) || (new_valid && new_ready);
      candidate_promote_valid <= promote_valid;
    end
  end

  assign candidate_new_key = candidate_new.key;
  assign candidate_promote_key = candidate_promote.key;

  // free entries, new blocks from the bottom and promotions from the top
  assign free = ~(entry_valid | held_new | held_promote);

  always_comb begin
    low_free = '0;
    low_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free[i]) begin
        low_free = '0;
        low_free[i] = 1'b1;
        low_index = INDEX_W'(i);
      end
    end
  end

  always_comb begin
    high_free = '0;
    high_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (free[i]) begin
        high_free = '0;
        high_free[i] = 1'b1;
        high_index = INDEX_W'(i);
      end
    end
  end

  // Count the free entries of the next cycle ahead, because new_ready feeds
  // the coalescing buffer's merge path and must come almost from a register.
  always_comb begin
    free_any = ~(entry_valid_next | held_next);
    free_two = '0;
    for (int level = 1; level <= INDEX_W; level++) begin
      for (int k = 0; k < ENTRIES / 2; k++) begin
        if (k < (ENTRIES >> level)) begin
          free_two[k] = free_two[2*k] || free_two[2*k+1] || (free_any[2*k] && free_any[2*k+1]);
          free_any[k] = free_any[2*k] || free_any[2*k+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      any_free <= 1'b1;
      single_free <= 1'b0;
    end else begin
      any_free <= free_any[0];
      single_free <= free_any[0] && !free_two[0];
    end
  end

  // compare both candidates with every taken entry
  // A held entry is compared too, so that the next cycle only has to mask the
  // registered matches with the entries still valid then.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign new_match[i] = !free[i] && entry_key[i] == candidate_new_key;
    assign promote_match[i] = !free[i] && entry_key[i] == candidate_promote_key;
  end

  // A new block goes ahead of a promotion of the same block in the same cycle.
  always_ff @(posedge clk) begin
    new_match_q <= new_match;
    promote_match_q <= promote_match;
    promote_same_q <= candidate_new_valid && candidate_new_key == candidate_promote_key;
  end

  // A new block waits for a free entry, and a promotion never waits. When both
  // want the last free entry they take turns, and a promotion that loses its
  // turn is dropped as for a full tracker.
  assign contest = single_free && candidate_new_valid && candidate_promote_valid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      promote_turn <= 1'b0;
    end else if (contest) begin
      promote_turn <= !promote_turn;
    end
  end

  assign new_go = candidate_new_valid && any_free && !(contest && promote_turn);
  assign promote_room = any_free && !(contest && !promote_turn);
  assign promote_go = candidate_promote_valid && promote_room;
  assign promote_full = candidate_promote_valid && !promote_room;

  // A block that goes takes its entry at once and holds it for one cycle
  // while the registered compare is completed, and it frees the entry again
  // if it is dropped.
  assign held_next = (low_free & {ENTRIES{new_go}}) | (high_free & {ENTRIES{promote_go}});

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      decide_new_valid <= 1'b0;
      decide_promote_valid <= 1'b0;
      held_new <= '0;
      held_promote <= '0;
    end else begin
      decide_new_valid <= new_go;
      decide_promote_valid <= promote_go;
      held_new <= low_free & {ENTRIES{new_go}};
      held_promote <= high_free & {ENTRIES{promote_go}};
    end
  end

  always_ff @(posedge clk) begin
    if (new_go) begin
      decide_new_data <= {low_index, candidate_new_key[KEY_W-1 -: L1_SET_W]};
    end
    if (promote_go) begin
      decide_promote_data <= {high_index, candidate_promote_key[KEY_W-1 -: L1_SET_W]};
    end
  end

  // complete the compare with the entries inserted since
  assign new_found = |(new_match_q & entry_valid);
  assign promote_found = |(promote_match_q & entry_valid) || promote_same_q;

  assign new_insert = decide_new_valid && !new_found;
  assign new_drop = decide_new_valid && new_found;
  assign promote_insert = decide_promote_valid && !promote_found;
  assign promote_drop = decide_promote_valid && promote_found;

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic   entry_clk;
    logic   write_new;
    logic   write_promote;
    entry_t entry_q;

    // Payload is written before the compare settles, and only the valid bit waits for it.
    assign write_new = new_go && low_free[i];
    assign write_promote = promote_go && high_free[i];
    assign release_entry[i] = release_valid && release_index == INDEX_W'(i);

    btb_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_new || write_promote),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_new ? candidate_new : candidate_promote;
    end

    assign entry[i] = entry_q;
    assign entry_key[i] = entry_q.key;

    assign entry_valid_next[i] = (entry_valid[i] && !release_entry[i])
                                 || (new_insert && held_new[i])
                                 || (promote_insert && held_promote[i]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        entry_valid[i] <= 1'b0;
      end else begin
        entry_valid[i] <= entry_valid_next[i];
      end
    end
  end

  // waiting order of each kind
  assign queue_write[KIND_NEW] = decide_new_valid;
  assign queue_push[KIND_NEW] = new_insert;
  assign queue_pop[KIND_NEW] = new_pop;
  assign queue_data[KIND_NEW] = decide_new_data;
  assign queue_write[KIND_PROMOTE] = decide_promote_valid;
  assign queue_push[KIND_PROMOTE] = promote_insert;
  assign queue_pop[KIND_PROMOTE] = promote_pop;
  assign queue_data[KIND_PROMOTE] = decide_promote_data;

  for (genvar kind = 0; kind < 2; kind++) begin : g_queue
    logic [ENTRIES-1:0][QUEUE_W-1:0] slot;
    logic [INDEX_W:0]                write_pointer;
    logic [INDEX_W:0]                read_pointer;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        write_pointer <= write_pointer + (INDEX_W + 1)'(queue_push[kind]);
        read_pointer <= read_pointer + (INDEX_W + 1)'(queue_pop[kind]);
      end
    end

    // write the slot early and let the pointer decide whether it counts
    always_ff @(posedge clk) begin
      if (queue_write[kind]) begin
        slot[write_pointer[INDEX_W-1:0]] <= queue_data[kind];
      end
    end

    assign queue_head_valid[kind] = write_pointer != read_pointer;
    assign queue_head[kind] = slot[read_pointer[INDEX_W-1:0]];
  end

  assign new_head_valid = queue_head_valid[KIND_NEW];
  assign {new_head_index, new_head_set} = queue_head[KIND_NEW];
  assign promote_head_valid = queue_head_valid[KIND_PROMOTE];
  assign {promote_head_index, promote_head_set} = queue_head[KIND_PROMOTE];

  // entry read
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_select[i] = read_index == INDEX_W'(i);
      read_entry = read_entry | (entry[i] & {$bits(entry_t){read_select[i]}});
    end
  end

  assign read_tag = read_entry.key[CONTEXT_W +: L1_TAG_W];
  assign read_context = read_entry.key[0 +: CONTEXT_W];
  assign read_slot_valid = read_entry.slot_valid;
  assign read_offset = read_entry.offset;
  assign read_type = read_entry.slot_type;
  assign read_target = read_entry.target;
  assign read_usefulness = read_entry.usefulness;

  // events
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_drops <= '0;
    end else begin
      event_drops <= 2'(new_drop) + 2'(promote_drop) + 2'(promote_full);
    end
  end

endmodule
