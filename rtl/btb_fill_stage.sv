// Instruction-fill bus register

module btb_fill_stage
  import btb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [FILL_DATA_W-1:0] fill_in_data,
  input  logic [FILL_CTRL_W-1:0] fill_in_ctrl,
  output logic [FILL_DATA_W-1:0] fill_out_data,
  output logic [FILL_CTRL_W-1:0] fill_out_ctrl
);

  logic                   valid_q;
  logic [FILL_CTRL_W-1:1] ctrl_q;
  logic [FILL_DATA_W-1:0] data_q;
  logic                   beat_clk;
  logic                   beat;

  // clear the valid bit from the pin reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fill_in_ctrl[0];
    end
  end

  // take a beat only outside core reset
  assign beat = fill_in_ctrl[0] & rst_n;

  // gate the payload with the beat
  btb_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    ctrl_q <= fill_in_ctrl[FILL_CTRL_W-1:1];
    data_q <= fill_in_data;
  end

  assign fill_out_data = data_q;
  assign fill_out_ctrl = {ctrl_q, valid_q};

endmodule
