// Core reset register

module btb_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n
);

  // delay the pin by one edge for the core logic
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

endmodule
