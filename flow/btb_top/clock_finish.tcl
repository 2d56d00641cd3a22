# btb_top after the clock tree

source flow/common/scan_reorder.tcl
source flow/btb_top/clock_tree.tcl
