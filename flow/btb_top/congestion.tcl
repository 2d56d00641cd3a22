# btb_top congestion at placement

# Run through the flow's 'run' target with the top's settings and CONGESTION_DB set to a placed
# database. The database is routed globally in this session only and never written back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CONGESTION_DB)] 2_floorplan.sdc
source $::env(FASTROUTE_TCL)

# Route globally, letting overflow stand
# A few rip-up rounds show where the overflow lies; the full fifty took over half an hour here.
set report $::env(REPORTS_DIR)/congestion_place.rpt
global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $report -verbose
puts "congestion: overflow map in $report"
