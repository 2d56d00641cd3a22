// Slow clock and free word for the proofs

// Each level of the clock lasts at least LEVEL_STEPS solver steps and may last any number more. Against
// clock_toggle, which changes at every step, this gives a second clock of any phase and of at most half
// the first one's frequency. The proofs read this file with read_verilog, so the step count is set here
// and not by a parameter of the instance.
module clock_slow (
  input wire clk
);

  localparam LEVEL_STEPS = 2;

  reg       clk_last;
  reg [3:0] steps;

  always @($global_clock) begin
    clk_last <= clk;
    if (clk != clk_last) begin
      steps <= 4'd1;
    end else if (steps < LEVEL_STEPS) begin
      steps <= steps + 4'd1;
    end
  end

  always @* begin
    if (clk != clk_last) begin
      assume (steps >= LEVEL_STEPS);
    end
  end

endmodule

// The word is chosen freely once and then kept.
module free_word (
  output wire [31:0] value
);

  (* anyconst *) reg [31:0] chosen;

  assign value = chosen;

endmodule
