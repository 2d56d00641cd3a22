# btb_bank after the clock tree

source flow/common/scan_reorder.tcl
source flow/common/post_cts.tcl
