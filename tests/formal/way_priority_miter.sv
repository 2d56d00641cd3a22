// Way priority mutant against the bank lookup

module way_priority_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         lookup_valid,
  input logic [7:0]   lookup_set,
  input logic [19:0]  lookup_ptag,
  input logic [1:0]   lookup_context,
  input logic [127:0] tag_word,
  input logic [511:0] target_word,
  input logic [7:0]   replace_word,
  input logic         set_written
);

  logic        gold_read_valid;
  logic [7:0]  gold_read_set;
  logic        gold_result_hit;
  logic [1:0]  gold_result_slot_valid;
  logic [7:0]  gold_result_offset;
  logic [5:0]  gold_result_type;
  logic [95:0] gold_result_target;
  logic [1:0]  gold_result_usefulness;

  logic        gate_read_valid;
  logic [7:0]  gate_read_set;
  logic        gate_result_hit;
  logic [1:0]  gate_result_slot_valid;
  logic [7:0]  gate_result_offset;
  logic [5:0]  gate_result_type;
  logic [95:0] gate_result_target;
  logic [1:0]  gate_result_usefulness;

  clock_toggle u_clock (
    .clk (clk)
  );

  // both copies in functional mode with the same inputs
  btb_bank_lookup u_gold (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .lookup_ptag       (lookup_ptag),
    .lookup_context    (lookup_context),
    .read_valid        (gold_read_valid),
    .read_set          (gold_read_set),
    .tag_word          (tag_word),
    .target_word       (target_word),
    .replace_word      (replace_word),
    .set_written       (set_written),
    .result_hit        (gold_result_hit),
    .result_slot_valid (gold_result_slot_valid),
    .result_offset     (gold_result_offset),
    .result_type       (gold_result_type),
    .result_target     (gold_result_target),
    .result_usefulness (gold_result_usefulness)
  );

  mutant_btb_bank_lookup u_gate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_set),
    .lookup_ptag       (lookup_ptag),
    .lookup_context    (lookup_context),
    .read_valid        (gate_read_valid),
    .read_set          (gate_read_set),
    .tag_word          (tag_word),
    .target_word       (target_word),
    .replace_word      (replace_word),
    .set_written       (set_written),
    .result_hit        (gate_result_hit),
    .result_slot_valid (gate_result_slot_valid),
    .result_offset     (gate_result_offset),
    .result_type       (gate_result_type),
    .result_target     (gate_result_target),
    .result_usefulness (gate_result_usefulness)
  );

  // assume at most one matching way in the compare cycle of a lookup
  always_comb begin
    if (u_gold.compare_valid) begin
      assume ((u_gold.way_match & (u_gold.way_match - 4'd1)) == 4'd0);
    end
  end

  // compare the outputs
  always_comb begin
    assert (gold_read_valid == gate_read_valid);
    assert (gold_read_set == gate_read_set);
    assert (gold_result_hit == gate_result_hit);
    assert (gold_result_slot_valid == gate_result_slot_valid);
    assert (gold_result_offset == gate_result_offset);
    assert (gold_result_type == gate_result_type);
    assert (gold_result_target == gate_result_target);
    assert (gold_result_usefulness == gate_result_usefulness);
  end

  // Compare every register as well. The mutant changes a select input only, so the registers must agree,
  // and saying so makes the induction close in a few steps.
  always_comb begin
    assert (u_gold.input_ptag == u_gate.input_ptag);
    assert (u_gold.input_context == u_gate.input_context);
    assert (u_gold.compare_valid == u_gate.compare_valid);
    assert (u_gold.compare_ptag == u_gate.compare_ptag);
    assert (u_gold.compare_context == u_gate.compare_context);
    assert (u_gold.select_hit == u_gate.select_hit);
    assert (u_gold.select_slot_valid == u_gate.select_slot_valid);
    assert (u_gold.select_offset == u_gate.select_offset);
    assert (u_gold.select_type == u_gate.select_type);
    assert (u_gold.select_target == u_gate.select_target);
    assert (u_gold.select_usefulness == u_gate.select_usefulness);
  end

  // Reach a hit in way 1, the way that the mutant changes, and its result, and show that the mutant's
  // selection does differ outside a compare cycle.
  always_comb begin
    cover (u_gold.way_first != u_gate.way_first);
    cover (u_gold.compare_valid && u_gold.way_match == 4'b0010);
    cover (gold_result_hit && gold_result_target != '0);
  end

endmodule
