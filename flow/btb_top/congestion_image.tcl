# btb_top congestion picture at global routing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Route globally in this session to fill the congestion map
# The database keeps the routes only as guides, which the map does not read. The run's own settings
# repeat the flow's route; nothing is written back.
global_route -congestion_iterations 50

# Draw the die with the congestion map over the cells
puts "image: writing $::env(IMAGE_FILE)"
gui::show "
  gui::fit
  gui::set_display_controls {*} visible false
  gui::set_display_controls {Instances/*} visible true
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Heat Maps/Routing Congestion} visible true
  save_image -width 880 $::env(IMAGE_FILE)
" false
