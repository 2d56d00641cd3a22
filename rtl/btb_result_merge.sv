// Result port merge

module btb_result_merge
  import btb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_rst_n,
  input  logic                          promote_enable,

  // first level, cycle 3 of its lookup
  input  logic                          level1_hit,
  input  logic [RESULT_W-RESULT_SEQ-1:0] level1_payload,

  // second level, cycle 6 of its lookup
  input  logic                          level2_present,
  input  logic [RESULT_W-RESULT_SEQ-1:0] level2_payload,
  input  logic [L1_SET_W-1:0]           level2_set,
  input  logic [L1_TAG_W-1:0]           level2_tag,
  input  logic [USEFUL_W-1:0]           level2_usefulness,

  output logic [RESULT_W-1:0]           fetch_result,
  output logic                          promote_valid,
  output logic [L1_SET_W-1:0]           promote_set,
  output logic [L1_TAG_W-1:0]           promote_tag,
  output logic [USEFUL_W-1:0]           promote_usefulness,
  output logic                          event_level2_hit
);

  localparam int PAYLOAD_W = RESULT_W - RESULT_SEQ;

  // queue waiting first-level results
  logic                 queue_push;
  logic                 queue_pop;
  logic                 queue_empty;
  logic [PAYLOAD_W-1:0] queue_head;

  btb_result_queue #(
    .WIDTH (PAYLOAD_W)
  ) u_result_queue (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .push       (queue_push),
    .push_data  (level1_payload),
    .pop        (queue_pop),
    .empty      (queue_empty),
    .head       (queue_head)
  );

  // pick the second level, then the oldest waiting result, then a new one
  logic take_level2;
  logic take_queue;
  logic take_level1;

  assign take_level2 = level2_present;
  assign take_queue  = ~level2_present & ~queue_empty;
  assign take_level1 = ~level2_present & queue_empty & level1_hit;

  assign queue_pop  = take_queue;
  assign queue_push = level1_hit & ~take_level1;

  logic [PAYLOAD_W-1:0] result_payload;

  assign result_payload = ({PAYLOAD_W{take_level2}} & level2_payload)
                        | ({PAYLOAD_W{take_queue}}  & queue_head)
                        | ({PAYLOAD_W{take_level1}} & level1_payload);

  // clear the port from the first edge that samples rst_n low
  logic [RESULT_W-1:0] result_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      result_q <= '0;
    end else begin
      result_q <= {result_payload, take_level2, take_level2 | take_queue | take_level1};
    end
  end

  assign fetch_result     = result_q;
  assign event_level2_hit = result_q[RESULT_HIT] & result_q[RESULT_LEVEL];

  // offer the presented second-level hit for promotion
  logic                promote_valid_q;
  logic [L1_SET_W-1:0] promote_set_q;
  logic [L1_TAG_W-1:0] promote_tag_q;
  logic [USEFUL_W-1:0] promote_usefulness_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      promote_valid_q <= 1'b0;
    end else begin
      promote_valid_q <= level2_present & promote_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (level2_present) begin
      promote_set_q        <= level2_set;
      promote_tag_q        <= level2_tag;
      promote_usefulness_q <= level2_usefulness;
    end
  end

  assign promote_valid      = promote_valid_q;
  assign promote_set        = promote_set_q;
  assign promote_tag        = promote_tag_q;
  assign promote_usefulness = promote_usefulness_q;

endmodule
