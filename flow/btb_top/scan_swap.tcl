# btb_top scan flops

source flow/common/scan.tcl
scan_swap_flops scan_en
