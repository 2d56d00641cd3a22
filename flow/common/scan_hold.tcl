# Scan hold after global routing

# Repair the scan inputs' hold with their own margin
# The stage constraints set the scan flops' SI checks aside, so the flow's repair above kept the functional
# margin. This pass repeats the clock tree step's own, on global route parasitics.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
unset_disable_timing -from CLK -to SI $scan_flops
unset_dont_use [get_lib_cells $::env(REPAIR_FREED_CELLS)]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min

# Set the scan inputs aside again for the stage constraints
set_disable_timing -from CLK -to SI $scan_flops
