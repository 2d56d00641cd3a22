// Toggling clock for the proofs

// Each solver step is half a clock period, so every input may also change between the edges.
module clock_toggle (
  input wire clk
);

  reg clk_last;

  always @($global_clock) begin
    clk_last <= clk;
  end

  always @* begin
    assume (clk != clk_last);
  end

endmodule
