// Bank lookup and result path

module btb_bank_lookup
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lookup port
  input  logic                  lookup_valid,
  input  logic [BANK_SET_W-1:0] lookup_set,
  input  logic [PTAG_W-1:0]     lookup_ptag,
  input  logic [CONTEXT_W-1:0]  lookup_context,

  // memory read request and returned words
  output logic                  read_valid,
  output logic [BANK_SET_W-1:0] read_set,
  input  logic [127:0]          tag_word,
  input  logic [511:0]          target_word,
  input  logic [7:0]            replace_word,
  input  logic                  set_written,

  // result port
  output logic                  result_hit,
  output logic [1:0]            result_slot_valid,
  output logic [7:0]            result_offset,
  output logic [5:0]            result_type,
  output logic [95:0]           result_target,
  output logic [1:0]            result_usefulness
);

  // tag word: way w at [32w+31:32w]
  localparam int TAG_WAY_W      = 32;
  localparam int TAG_SLOT_VALID = 0;
  localparam int TAG_CONTEXT    = 2;
  localparam int TAG_PTAG       = 4;
  localparam int TAG_OFFSET     = 24;

  // target word of one way
  localparam int TARGET_WORD_W = 128;
  localparam int TARGET_TARGET = 0;
  localparam int TARGET_TYPE   = 96;

  // replacement word: counter of way w at [2w+1:2w]
  localparam int REPLACE_USEFUL = 0;

  logic                 input_clk;
  logic [PTAG_W-1:0]    input_ptag;
  logic [CONTEXT_W-1:0] input_context;

  logic                 compare_clk;
  logic                 compare_valid;
  logic [PTAG_W-1:0]    compare_ptag;
  logic [CONTEXT_W-1:0] compare_context;

  logic [L2_WAYS-1:0]   way_match;
  logic [L2_WAYS-1:0]   way_first;
  logic                 way_earlier;
  logic                 compare_hit;

  logic [1:0]           compare_slot_valid;
  logic [7:0]           compare_offset;
  logic [5:0]           compare_type;
  logic [95:0]          compare_target;
  logic [1:0]           compare_usefulness;

  logic                 select_clk;
  logic                 select_hit;
  logic [1:0]           select_slot_valid;
  logic [7:0]           select_offset;
  logic [5:0]           select_type;
  logic [95:0]          select_target;
  logic [1:0]           select_usefulness;

  logic                 result_clk;

  // register the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
    end
  end

  btb_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    read_set      <= lookup_set;
    input_ptag    <= lookup_ptag;
    input_context <= lookup_context;
  end

  // follow the memory read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  btb_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_ptag    <= input_ptag;
    compare_context <= input_context;
  end

  // compare tag and context in every way
  always_comb begin
    for (int way = 0; way < L2_WAYS; way++) begin
      way_match[way] = set_written
                     & (|tag_word[TAG_WAY_W*way+TAG_SLOT_VALID +: 2])
                     & (tag_word[TAG_WAY_W*way+TAG_PTAG +: PTAG_W] == compare_ptag)
                     & (tag_word[TAG_WAY_W*way+TAG_CONTEXT +: CONTEXT_W] == compare_context);
    end
  end

  // take the lowest matching way
  always_comb begin
    way_earlier = 1'b0;
    for (int way = 0; way < L2_WAYS; way++) begin
      way_first[way] = way_match[way] & !way_earlier;
      way_earlier    = way_earlier | way_match[way];
    end
  end

  assign compare_hit = compare_valid & (|way_match);

  // select the hit way
  always_comb begin
    compare_slot_valid = '0;
    compare_offset     = '0;
    compare_type       = '0;
    compare_target     = '0;
    compare_usefulness = '0;
    for (int way = 0; way < L2_WAYS; way++) begin
      compare_slot_valid |= {2{way_first[way]}} & tag_word[TAG_WAY_W*way+TAG_SLOT_VALID +: 2];
      compare_offset     |= {8{way_first[way]}} & tag_word[TAG_WAY_W*way+TAG_OFFSET +: 8];
      compare_type       |= {6{way_first[way]}} & target_word[TARGET_WORD_W*way+TARGET_TYPE +: 6];
      compare_target     |= {96{way_first[way]}} & target_word[TARGET_WORD_W*way+TARGET_TARGET +: 96];
      compare_usefulness |= {2{way_first[way]}} & replace_word[REPLACE_USEFUL+USEFUL_W*way +: USEFUL_W];
    end
  end

  // register the selected way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_hit <= 1'b0;
    end else begin
      select_hit <= compare_hit;
    end
  end

  btb_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_slot_valid <= compare_slot_valid;
    select_offset     <= compare_offset;
    select_type       <= compare_type;
    select_target     <= compare_target;
    select_usefulness <= compare_usefulness;
  end

  // present the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_hit <= 1'b0;
    end else begin
      result_hit <= select_hit;
    end
  end

  btb_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (select_hit),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_slot_valid <= select_slot_valid;
    result_offset     <= select_offset;
    result_type       <= select_type;
    result_target     <= select_target;
    result_usefulness <= select_usefulness;
  end

endmodule
