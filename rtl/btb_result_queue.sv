// First-level result queue

module btb_result_queue #(
  parameter int WIDTH = 126
) (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  // Three entries always suffice. The first-level result of a lookup driven in cycle N arrives at edge N+4, and
  // edge N+7 carries no second-level result of that lookup, so the result has left by then.
  localparam int DEPTH = 3;

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [1:0]       head_q;
  logic [1:0]       count_q;
  logic [2:0]       tail_sum;
  logic [1:0]       tail;

  // find the free entry behind the oldest, modulo three
  assign tail_sum = {1'b0, head_q} + {1'b0, count_q};

  always_comb begin
    case (tail_sum)
      3'd3:    tail = 2'd0;
      3'd4:    tail = 2'd1;
      3'd5:    tail = 2'd2;
      default: tail = tail_sum[1:0];
    endcase
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && tail == 2'(index)) begin
        entry_q[index] <= push_data;
      end
    end
  end

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_q  <= 2'd0;
      count_q <= 2'd0;
    end else begin
      if (pop) begin
        head_q <= (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
      end
      count_q <= count_q + 2'(push) - 2'(pop);
    end
  end

  assign empty = (count_q == 2'd0);
  assign head  = entry_q[head_q];

endmodule
