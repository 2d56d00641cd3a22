// Clock gate cell model for proofs

// The latch is open while CLK is low and the gated clock is CLK and the latched enable, as the cell's
// Liberty function gives it. The kit's simulation model uses a primitive that Yosys cannot read.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
