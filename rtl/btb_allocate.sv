// First-level allocation pipeline

module btb_allocate
  import btb_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        scan_en,
  input  logic                        level2_enable,

  // oldest waiting block of each kind
  input  logic                        new_head_valid,
  input  logic [3:0]                  new_head_index,
  input  logic [L1_SET_W-1:0]         new_head_set,
  output logic                        new_pop,
  input  logic                        promote_head_valid,
  input  logic [3:0]                  promote_head_index,
  input  logic [L1_SET_W-1:0]         promote_head_set,
  output logic                        promote_pop,

  // tracker entry read and release
  output logic [3:0]                  read_index,
  input  logic [L1_TAG_W-1:0]         read_tag,
  input  logic [CONTEXT_W-1:0]        read_context,
  input  logic [1:0]                  read_slot_valid,
  input  logic [2*OFFSET_W-1:0]       read_offset,
  input  logic [2*TYPE_W-1:0]         read_type,
  input  logic [2*TARGET_W-1:0]       read_target,
  input  logic [USEFUL_W-1:0]         read_usefulness,
  output logic                        release_valid,
  output logic [3:0]                  release_index,

  // first level
  output logic                        victim_read,
  output logic [L1_SET_W-1:0]         victim_set,
  // the unused top bits of each way are always written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [L1_WAYS*L1_WAY_W-1:0] victim_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [L1_WAYS-1:0]          victim_way_valid,
  input  logic                        victim_lru,
  output logic [L1_SET_W-1:0]         usefulness_set,
  input  logic [L1_WAYS*USEFUL_W-1:0] usefulness,
  output logic                        write_valid,
  output logic [L1_SET_W-1:0]         write_set,
  output logic                        write_way,
  output logic [WAY_USED_W-1:0]       write_entry,
  output logic [USEFUL_W-1:0]         write_usefulness,
  output logic                        write_keep_usefulness,

  // bank operations, one valid bit for each bank
  output logic [BANKS-1:0]            demote_valid,
  output logic [BANK_SET_W-1:0]       demote_set,
  output logic [PTAG_W-1:0]           demote_ptag,
  output logic [CONTEXT_W-1:0]        demote_context,
  output logic [1:0]                  demote_slot_valid,
  output logic [2*OFFSET_W-1:0]       demote_offset,
  output logic [2*TYPE_W-1:0]         demote_type,
  output logic [2*TARGET_W-1:0]       demote_target,
  output logic [USEFUL_W-1:0]         demote_usefulness,
  output logic [BANKS-1:0]            invalidate_valid,
  output logic [BANK_SET_W-1:0]       invalidate_set,
  output logic [PTAG_W-1:0]           invalidate_ptag,
  output logic [CONTEXT_W-1:0]        invalidate_context,

  // events
  output logic                        event_allocation,
  output logic                        event_demotion,
  output logic                        event_promotion
);

  localparam int SLOT_DATA_W = OFFSET_W + TYPE_W + TARGET_W;

  typedef logic [SLOT_DATA_W-1:0] slot_t;

  // issue
  logic                        new_turn;
  logic                        take_new;
  logic                        take_promote;

  // read stage
  logic                        read_valid;
  logic                        read_promote;
  logic [L1_SET_W-1:0]         read_set;
  logic                        read_meets_compare;
  logic                        read_meets_write;

  // compare stage
  logic                        compare_clk;
  logic                        compare_valid;
  logic                        compare_promote;
  logic [3:0]                  compare_index;
  logic [L1_SET_W-1:0]         compare_set;
  logic [L1_TAG_W-1:0]         compare_tag;
  logic [CONTEXT_W-1:0]        compare_context;
  logic [1:0]                  incoming_valid;
  slot_t                       incoming_zero;
  slot_t                       incoming_one;
  logic [USEFUL_W-1:0]         compare_usefulness;
  logic                        forward_write;
  logic                        forward_last;

  logic [L1_WAYS-1:0]          overwritten;
  logic [L1_WAYS-1:0]          way_valid;
  logic                        lru;
  logic [L1_WAYS-1:0][1:0]     way_slot_valid;
  logic [L1_WAYS-1:0][CONTEXT_W-1:0] way_context;
  logic [L1_WAYS-1:0][L1_TAG_W-1:0]  way_tag;
  slot_t [L1_WAYS-1:0]         way_slot_zero;
  slot_t [L1_WAYS-1:0]         way_slot_one;
  logic [L1_WAYS-1:0]          present;
  logic [L1_WAYS-1:0]          keep_zero;
  logic [L1_WAYS-1:0]          keep_one;
  logic                        any_present;
  logic                        present_way;
  logic                        free_way;
  logic                        victim_way;
  logic                        victim_valid;
  logic                        chosen_way;
  logic                        incoming_second;
  logic                        incoming_any;
  logic                        incoming_both;
  logic                        kept_zero;
  logic                        kept_one;
  slot_t                       merged_zero;
  slot_t                       merged_one;
  slot_t                       merged_kept;
  logic [1:0]                  merged_valid;
  logic [WAY_USED_W-1:0]       merged_entry;
  logic [USEFUL_W-1:0]         promoted_usefulness;
  logic [BANK_SET_W-1:0]       compare_bank_set;
  logic [$clog2(BANKS)-1:0]    compare_bank;

  // write stage
  logic                        write_clk;
  logic                        write_promote;
  logic [3:0]                  write_index;

  // copy of the last write
  logic                        last_clk;
  logic                        last_write_way;
  logic [WAY_USED_W-1:0]       last_write_entry;

  // bank operation registers
  logic                        demote_clk;
  logic                        victim_from_last;
  logic [WAY_USED_W-1:0]       victim_entry;
  logic [L1_TAG_W-1:0]         victim_tag;
  slot_t                       victim_slot_zero;
  slot_t                       victim_slot_one;
  logic                        invalidate_clk;

  // alternate the priority between new blocks and promotions
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      new_turn <= 1'b1;
    end else begin
      new_turn <= !new_turn;
    end
  end

  assign take_new = new_head_valid && (new_turn || !promote_head_valid);
  assign take_promote = promote_head_valid && !take_new;
  assign new_pop = take_new;
  assign promote_pop = take_promote;

  // read stage
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= take_new || take_promote;
    end
  end

  always_ff @(posedge clk) begin
    if (take_new || take_promote) begin
      read_promote <= take_promote;
      read_index <= take_promote ? promote_head_index : new_head_index;
      read_set <= take_promote ? promote_head_set : new_head_set;
    end
  end

  assign victim_read = read_valid;
  assign victim_set = read_set;

  // Note the earlier allocations to the set that the read misses. The one in
  // the compare stage writes during this block's compare, and the one in the
  // write stage writes at the read's own edge, where the register file and the
  // valid and LRU flops return the old value.
  assign read_meets_compare = compare_valid && compare_set == read_set;
  assign read_meets_write = write_valid && write_set == read_set;

  // compare stage
  btb_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_promote <= read_promote;
    compare_index <= read_index;
    compare_set <= read_set;
    compare_tag <= read_tag;
    compare_context <= read_context;
    incoming_valid <= read_slot_valid;
    incoming_zero <= {read_offset[0 +: OFFSET_W], read_type[0 +: TYPE_W], read_target[0 +: TARGET_W]};
    incoming_one <= {read_offset[OFFSET_W +: OFFSET_W], read_type[TYPE_W +: TYPE_W], read_target[TARGET_W +: TARGET_W]};
    compare_usefulness <= read_usefulness;
    forward_write <= read_meets_compare;
    forward_last <= read_meets_write;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  // Forward the valid and LRU bits of the earlier writes, the one in the write
  // stage last. A way written by an earlier allocation holds another block, so
  // it can never hold this one and only the presence check has to skip it.
  for (genvar way = 0; way < L1_WAYS; way++) begin : g_forward
    assign overwritten[way] = (forward_write && write_way == 1'(way)) || (forward_last && last_write_way == 1'(way));
    assign way_valid[way] = victim_way_valid[way] || overwritten[way];
  end

  assign lru = forward_write ? !write_way : (forward_last ? !last_write_way : victim_lru);

  // split both ways and check each for the block
  for (genvar way = 0; way < L1_WAYS; way++) begin : g_way
    logic [WAY_USED_W-1:0] data;
    logic [OFFSET_W-1:0] offset_zero;
    logic [OFFSET_W-1:0] offset_one;

    assign data = victim_data[L1_WAY_W*way +: WAY_USED_W];
    assign way_slot_valid[way] = data[WAY_SLOT_VALID +: 2];
    assign way_context[way] = data[WAY_CONTEXT +: CONTEXT_W];
    assign way_tag[way] = data[WAY_TAG +: L1_TAG_W];
    assign offset_zero = data[WAY_OFFSET0 +: OFFSET_W];
    assign offset_one = data[WAY_OFFSET1 +: OFFSET_W];
    assign way_slot_zero[way] = {offset_zero, data[WAY_TYPE0 +: TYPE_W], data[WAY_TARGET0 +: TARGET_W]};
    assign way_slot_one[way] = {offset_one, data[WAY_TYPE1 +: TYPE_W], data[WAY_TARGET1 +: TARGET_W]};

    assign present[way] = victim_way_valid[way] && !overwritten[way] && way_tag[way] == compare_tag
                          && way_context[way] == compare_context;

    // keep slots whose offsets differ from every incoming slot
    assign keep_zero[way] = way_slot_valid[way][0]
                            && !(incoming_valid[0] && offset_zero == incoming_zero[SLOT_OFFSET +: OFFSET_W])
                            && !(incoming_valid[1] && offset_zero == incoming_one[SLOT_OFFSET +: OFFSET_W]);
    assign keep_one[way] = way_slot_valid[way][1]
                           && !(incoming_valid[0] && offset_one == incoming_zero[SLOT_OFFSET +: OFFSET_W])
                           && !(incoming_valid[1] && offset_one == incoming_one[SLOT_OFFSET +: OFFSET_W]);
  end

  // choose the block's own way, else an invalid way, else the LRU way
  assign any_present = |present;
  assign present_way = !present[0];
  assign free_way = way_valid[0];
  assign victim_way = (way_valid == 2'b11) ? lru : free_way;
  assign victim_valid = way_valid[victim_way];
  assign chosen_way = any_present ? present_way : victim_way;

  // merge the incoming slots ahead of the kept slots of a present block
  assign incoming_second = incoming_valid[1] && !(incoming_valid[0]
                           && incoming_one[SLOT_OFFSET +: OFFSET_W] == incoming_zero[SLOT_OFFSET +: OFFSET_W]);
  assign kept_zero = any_present && keep_zero[present_way];
  assign kept_one = any_present && keep_one[present_way];

  // Every waiting block carries at least one slot.
  assign incoming_any = incoming_valid[0] || incoming_valid[1];
  assign incoming_both = incoming_valid[0] && incoming_second;
  assign merged_zero = incoming_valid[0] ? incoming_zero : incoming_one;
  assign merged_valid = {incoming_both || (incoming_any && (kept_zero || kept_one)), incoming_any};
  assign merged_kept = kept_zero ? way_slot_zero[present_way] : way_slot_one[present_way];

  // Clear an empty second slot, since a way that was never written holds unknown fields.
  assign merged_one = !merged_valid[1] ? '0 : (incoming_both ? incoming_one : merged_kept);

  // place the merged block in the way layout
  assign merged_entry[WAY_SLOT_VALID +: 2] = merged_valid;
  assign merged_entry[WAY_CONTEXT +: CONTEXT_W] = compare_context;
  assign merged_entry[WAY_TAG +: L1_TAG_W] = compare_tag;
  assign merged_entry[WAY_OFFSET0 +: OFFSET_W] = merged_zero[SLOT_OFFSET +: OFFSET_W];
  assign merged_entry[WAY_OFFSET1 +: OFFSET_W] = merged_one[SLOT_OFFSET +: OFFSET_W];
  assign merged_entry[WAY_TYPE0 +: TYPE_W] = merged_zero[SLOT_TYPE +: TYPE_W];
  assign merged_entry[WAY_TYPE1 +: TYPE_W] = merged_one[SLOT_TYPE +: TYPE_W];
  assign merged_entry[WAY_TARGET0 +: TARGET_W] = merged_zero[SLOT_TARGET +: TARGET_W];
  assign merged_entry[WAY_TARGET1 +: TARGET_W] = merged_one[SLOT_TARGET +: TARGET_W];

  // A promotion loads the bank's counter plus one.
  assign promoted_usefulness = (compare_usefulness == '1) ? compare_usefulness : compare_usefulness + 1'b1;

  // write stage
  btb_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_promote <= compare_promote;
    write_index <= compare_index;
    write_set <= compare_set;
    write_way <= chosen_way;
    write_entry <= merged_entry;
    write_usefulness <= compare_promote ? promoted_usefulness : '0;
    write_keep_usefulness <= any_present;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compare_valid;
    end
  end

  // keep the last write for a read that met it
  btb_clock_gate u_last_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_write_way <= write_way;
    last_write_entry <= write_entry;
  end

  // free the tracker entry with the write
  assign release_valid = write_valid;
  assign release_index = write_index;

  // Bank operations leave in the write cycle, so the bank takes them on the
  // edge that writes the first level. Victim and promoted block share the
  // first-level set, so they share the bank.
  assign usefulness_set = compare_set;
  assign compare_bank = compare_set[1:0] ^ compare_set[3:2];
  assign compare_bank_set = {compare_tag[L1_TAG_W-1 -: 4], compare_set[L1_SET_W-1:2]};

  btb_clock_gate u_demote_gate (
    .clk       (clk),
    .enable    (compare_valid && victim_valid),
    .scan_en   (scan_en),
    .gated_clk (demote_clk)
  );

  // Take a victim written at the read's edge from the copy of that write. The
  // way in the write stage is never the victim, because the forwarded bits make
  // it valid and point the LRU bit away from it. The counters are read in this
  // cycle and already hold every write but that one.
  assign victim_from_last = forward_last && last_write_way == victim_way;
  assign victim_entry = victim_from_last ? last_write_entry : victim_data[L1_WAY_W*victim_way +: WAY_USED_W];
  assign victim_tag = victim_entry[WAY_TAG +: L1_TAG_W];
  assign victim_slot_zero = {victim_entry[WAY_OFFSET0 +: OFFSET_W], victim_entry[WAY_TYPE0 +: TYPE_W],
                             victim_entry[WAY_TARGET0 +: TARGET_W]};
  assign victim_slot_one = {victim_entry[WAY_OFFSET1 +: OFFSET_W], victim_entry[WAY_TYPE1 +: TYPE_W],
                            victim_entry[WAY_TARGET1 +: TARGET_W]};

  always_ff @(posedge demote_clk) begin
    demote_set <= {victim_tag[L1_TAG_W-1 -: 4], compare_set[L1_SET_W-1:2]};
    demote_ptag <= victim_tag[PTAG_W-1:0];
    demote_context <= victim_entry[WAY_CONTEXT +: CONTEXT_W];
    demote_slot_valid <= victim_entry[WAY_SLOT_VALID +: 2];
    demote_offset <= {victim_slot_one[SLOT_OFFSET +: OFFSET_W], victim_slot_zero[SLOT_OFFSET +: OFFSET_W]};
    demote_type <= {victim_slot_one[SLOT_TYPE +: TYPE_W], victim_slot_zero[SLOT_TYPE +: TYPE_W]};
    demote_target <= {victim_slot_one[SLOT_TARGET +: TARGET_W], victim_slot_zero[SLOT_TARGET +: TARGET_W]};
    demote_usefulness <= usefulness[USEFUL_W*victim_way +: USEFUL_W];
  end

  btb_clock_gate u_invalidate_gate (
    .clk       (clk),
    .enable    (compare_valid && compare_promote),
    .scan_en   (scan_en),
    .gated_clk (invalidate_clk)
  );

  always_ff @(posedge invalidate_clk) begin
    invalidate_set <= compare_bank_set;
    invalidate_ptag <= compare_tag[PTAG_W-1:0];
    invalidate_context <= compare_context;
  end

  // A present block is rewritten in place and has no victim. With the second
  // level off a victim is dropped, while a promotion still clears its bank copy.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      demote_valid <= '0;
      invalidate_valid <= '0;
      event_demotion <= 1'b0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        demote_valid[bank] <= compare_valid && victim_valid && !any_present && level2_enable && compare_bank == 2'(bank);
        invalidate_valid[bank] <= compare_valid && compare_promote && compare_bank == 2'(bank);
      end
      event_demotion <= compare_valid && victim_valid && !any_present && level2_enable;
    end
  end

  // count blocks once they are written
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_allocation <= 1'b0;
      event_promotion <= 1'b0;
    end else begin
      event_allocation <= write_valid && !write_promote;
      event_promotion <= write_valid && write_promote;
    end
  end

endmodule
