# btb_bank scan chains

source flow/common/scan.tcl

# Stitch two chains of the core clock
# The flops are split west and east, each chain runs in 10 um columns from its port, and each scan
# port gets the same buffer as the flow's other ports.
scan_stitch_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
} 10 BUFx2_ASAP7_75t_L $::env(REPORTS_DIR)/scan_chains.txt

