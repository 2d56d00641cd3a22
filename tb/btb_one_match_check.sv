// One-match checks of the bank sets

// The bank's lookup takes the lowest matching way, which is right only while no two valid ways of a set
// hold one ptag and context. These checks watch that on the banks' own tag words, at every compare and at
// every tag write, so they stay independent of the bench's model.
module btb_lookup_match_check
  import btb_pkg::*;
(
  input logic                 clk,
  input logic                 compare_valid,
  input logic [PTAG_W-1:0]    compare_ptag,
  input logic [CONTEXT_W-1:0] compare_context,
  input logic [L2_WAYS-1:0]   way_match
);

  longint compares;

  always @(posedge clk) begin
    if (compare_valid === 1'b1) begin
      compares++;
      assert ($onehot0(way_match))
      else $error("ways %b of one set match ptag %h context %0d", way_match, compare_ptag, compare_context);
    end
  end

  final begin
    $display("one_match: %m: %0d compares checked", compares);
  end

endmodule

module btb_write_match_check
  import btb_pkg::*;
(
  input logic         clk,
  input logic         tag_write,
  input logic [7:0]   memory_set,
  input logic [127:0] tag_data
);

  localparam int TAG_WAY_W = 32;

  longint writes;

  // compare the valid ways of the written word pairwise on ptag and context
  always @(posedge clk) begin
    if (tag_write === 1'b1) begin
      writes++;
      for (int way = 0; way < L2_WAYS; way++) begin
        for (int other = way + 1; other < L2_WAYS; other++) begin
          assert (!((|tag_data[TAG_WAY_W*way +: 2]) && (|tag_data[TAG_WAY_W*other +: 2])
                    && tag_data[TAG_WAY_W*way+2 +: 22] == tag_data[TAG_WAY_W*other+2 +: 22]))
          else $error("set %0d is written with ptag %h context %0d in ways %0d and %0d", memory_set,
                      tag_data[TAG_WAY_W*way+4 +: PTAG_W], tag_data[TAG_WAY_W*way+2 +: CONTEXT_W], way, other);
        end
      end
    end
  end

  final begin
    $display("one_match: %m: %0d tag writes checked", writes);
  end

endmodule

// Sign-off's bench may not reach inside the design, so this file stays out of its file list and only the
// one-match run builds it. A flattened netlist has neither module, and the binds then add nothing.
bind btb_bank_lookup btb_lookup_match_check u_lookup_match_check (.*);
bind btb_bank_update btb_write_match_check u_write_match_check (.*);
