// Bank read-modify-write of queued operations

module btb_bank_update
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // no lookup owns the memory port this cycle
  input  logic                  free,

  // oldest queued operation
  input  logic                  head_valid,
  input  logic                  head_demote,
  input  logic [BANK_SET_W-1:0] head_set,
  input  logic [PTAG_W-1:0]     head_ptag,
  input  logic [CONTEXT_W-1:0]  head_context,
  input  logic [1:0]            head_slot_valid,
  input  logic [7:0]            head_offset,
  input  logic [5:0]            head_type,
  input  logic [95:0]           head_target,
  input  logic [USEFUL_W-1:0]   head_usefulness,
  output logic                  pop,

  // memory port requests
  output logic [BANK_SET_W-1:0] memory_set,
  output logic                  tag_enable,
  output logic                  tag_write,
  output logic [127:0]          tag_data,
  output logic                  replace_enable,
  output logic                  replace_write,
  output logic [10:0]           replace_data,
  output logic [L2_WAYS-1:0]    target_write,
  output logic [127:0]          target_data,

  // words read in the previous cycle
  input  logic [127:0]          tag_word,
  input  logic [10:0]           replace_word,
  input  logic                  set_written,

  // first write of a set
  output logic                  mark_valid
);

  // tag word: way w at [32w+31:32w]
  localparam int TAG_WAY_W      = 32;
  localparam int TAG_SLOT_VALID = 0;
  localparam int TAG_CONTEXT    = 2;
  localparam int TAG_PTAG       = 4;

  // replacement word, bits 31:11 written as zero
  localparam int REPLACE_USEFUL = 0;
  localparam int REPLACE_PLRU   = 8;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    WRITE
  } state_t;

  state_t                      state;
  logic                        check_clk;
  logic [L2_WAYS-1:0]          way_valid;
  logic [L2_WAYS-1:0]          way_match;
  logic [L2_WAYS*USEFUL_W-1:0] usefulness;
  logic [2:0]                  plru;
  logic [L2_WAYS-1:0]          victim;
  logic [L2_WAYS*USEFUL_W-1:0] next_usefulness;
  logic [2:0]                  next_plru;
  logic [TAG_WAY_W-1:0]        new_way;
  logic [127:0]                next_tag;
  logic [10:0]                 next_replace;
  logic                        write_needed;
  logic [L2_WAYS-1:0]          write_victim;

  assign memory_set = head_set;

  // qualify the read words with the written bit
  always_comb begin
    for (int way = 0; way < L2_WAYS; way++) begin
      way_valid[way] = set_written & (|tag_word[TAG_WAY_W*way+TAG_SLOT_VALID +: 2]);
      way_match[way] = way_valid[way]
                     & (tag_word[TAG_WAY_W*way+TAG_PTAG +: PTAG_W] == head_ptag)
                     & (tag_word[TAG_WAY_W*way+TAG_CONTEXT +: CONTEXT_W] == head_context);
    end
  end

  assign usefulness = set_written ? replace_word[REPLACE_USEFUL +: L2_WAYS*USEFUL_W] : '0;
  assign plru       = set_written ? replace_word[REPLACE_PLRU +: 3] : '0;

  btb_bank_replace u_replace (
    .way_valid          (way_valid),
    .way_match          (way_match),
    .usefulness         (usefulness),
    .plru               (plru),
    .carried_usefulness (head_usefulness),
    .victim             (victim),
    .next_usefulness    (next_usefulness),
    .next_plru          (next_plru)
  );

  // build the words to write
  assign new_way = {head_offset, head_ptag, head_context, head_slot_valid};

  always_comb begin
    for (int way = 0; way < L2_WAYS; way++) begin
      if (!set_written) begin
        next_tag[TAG_WAY_W*way +: TAG_WAY_W] = '0;
      end else begin
        next_tag[TAG_WAY_W*way +: TAG_WAY_W] = tag_word[TAG_WAY_W*way +: TAG_WAY_W];
      end
      if (head_demote) begin
        if (victim[way]) begin
          next_tag[TAG_WAY_W*way +: TAG_WAY_W] = new_way;
        end
      end else if (way_match[way]) begin
        next_tag[TAG_WAY_W*way+TAG_SLOT_VALID +: 2] = 2'b00;
      end
    end
  end

  assign next_replace = {next_plru, next_usefulness};
  assign write_needed = head_demote | (|way_match);

  // step through read, check and write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (head_valid && free) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (write_needed) begin
            state <= WRITE;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (free) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // hold the words until a free cycle
  btb_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (state == CHECK),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    tag_data     <= next_tag;
    replace_data <= next_replace;
    write_victim <= victim;
  end

  // drive the memory port
  assign tag_enable     = ((state == IDLE) & head_valid & free) | tag_write;
  assign tag_write      = (state == WRITE) & free;
  assign replace_enable = ((state == IDLE) & head_valid & free & head_demote) | replace_write;
  assign replace_write  = (state == WRITE) & free & head_demote;
  assign target_write   = {L2_WAYS{replace_write}} & write_victim;
  assign target_data    = {26'b0, head_type, head_target};
  assign mark_valid     = replace_write;

  assign pop = ((state == CHECK) & !write_needed) | tag_write;

endmodule
