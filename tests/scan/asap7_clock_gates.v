// ASAP7 clock gate models

// Latch the enable while the clock is low
// read_liberty leaves these cells out, because their function is a statetable.
module asap7_clock_gate (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// Cells of every size and threshold voltage
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2p67DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx3_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5p33DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx6p67DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx8DC_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2p67DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx3_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5p33DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx6p67DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx8DC_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx2p67DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx3_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx4_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx5p33DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx6p67DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
module ICGx8DC_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
