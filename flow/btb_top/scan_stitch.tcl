# btb_top scan chains

source flow/common/scan.tcl

# Stitch the top's own chains
# The core clock's flops are split west and east between chains 8 and 9, and the APB clock's take
# chain 10. The banks' chains 0 to 7 pass through the top in the RTL. Each scan port gets the same
# buffer as the flow's other ports.
scan_stitch_chains {
  {clk scan_in[8] scan_out[8]}
  {clk scan_in[9] scan_out[9]}
  {pclk scan_in[10] scan_out[10]}
} 10 BUFx2_ASAP7_75t_L $::env(REPORTS_DIR)/scan_chains.txt
