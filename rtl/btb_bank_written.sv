// Written-since-reset bits of the bank sets

module btb_bank_written
  import btb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // set on the memory port this cycle, its bit returned after the edge
  input  logic [BANK_SET_W-1:0] read_set,
  output logic                  read_written,

  // mark a set at its first write
  input  logic                  mark_valid,
  input  logic [BANK_SET_W-1:0] mark_set
);

  localparam int SETS = 1 << BANK_SET_W;

  logic [SETS-1:0] written;

  // mark written sets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (mark_valid) begin
      written[mark_set] <= 1'b1;
    end
  end

  // sample the bit with the memory read
  always_ff @(posedge clk) begin
    read_written <= written[read_set];
  end

endmodule
