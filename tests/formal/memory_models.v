// Memory macros cut out for proofs

// The read word is a free value at every step. A miter gives both copies of a macro the same word and
// compares the pins that decide what the macro holds.
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  (* anyseq *) wire [127:0] read_word;

  assign rd_out = read_word;

endmodule

module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  (* anyseq *) wire [31:0] read_word;

  assign rd_out = read_word;

endmodule
