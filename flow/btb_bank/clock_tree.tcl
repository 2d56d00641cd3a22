# btb_bank after the clock tree

source flow/btb_bank/scan_reorder.tcl
source flow/common/post_cts.tcl
