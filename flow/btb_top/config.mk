# btb_top flow settings

# Design
# The banks come in as hard macros, so the bank's RTL stays out. Synthesis takes the bank's ports from
# its Liberty view and keeps the four instances as black boxes.
export PLATFORM         = asap7
export DESIGN_NAME      = btb_top
export DESIGN_NICKNAME  = btb_top
export VERILOG_FILES    = rtl/btb_pkg.sv \
                          rtl/btb_top.sv \
                          rtl/btb_reset.sv \
                          rtl/btb_apb.sv \
                          rtl/btb_counters.sv \
                          rtl/btb_lookup.sv \
                          rtl/btb_result_merge.sv \
                          rtl/btb_result_queue.sv \
                          rtl/btb_fill_stage.sv \
                          rtl/btb_allocation.sv \
                          rtl/btb_coalesce.sv \
                          rtl/btb_tracker.sv \
                          rtl/btb_allocate.sv \
                          rtl/btb_level1.sv \
                          rtl/btb_regfile_64x64.sv \
                          rtl/btb_clock_gate.sv \
                          rtl/btb_sync2.sv
export SYNTH_BLACKBOXES = btb_bank
export SDC_FILE         = flow/btb_top/btb_top.sdc

# SDC_FILE is gone by the clock tree step, which sources this copy again.
export FLOW_SDC         = flow/btb_top/btb_top.sdc

# Libraries
# The register files have a typical view only, which the constraints derate by 10%. The bank's views
# are written by flow/btb_bank/views.tcl, one corner a session, from the routed bank or, to start the
# top early, from the placed one.
export BANK_VIEWS      ?= build/btb_bank/results/asap7/btb_bank/base
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BANK_VIEWS)/btb_bank.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS) $(BANK_VIEWS)/btb_bank_slow.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEWS)/btb_bank_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEWS)/btb_bank_fast.lib
# The bank's GDS carries its memories as empty cells, as the kit gives them no layout.
export GDS_ALLOW_EMPTY  = (fakeregfile|fakeram).*
export ADDITIONAL_GDS   = build/btb_bank/results/asap7/btb_bank/base/6_final.gds
export LAYER_PARASITICS_FILE = flow/common/wire_rc.tcl

# Synthesis
# The same settings as the bank: adders as plain logic, and ABC once in the flow's own pass.
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# Floorplan
# The outline is the specification's (Die area): 198.99 x 397.98 um. die.tcl reports how both
# synthesized netlists fill it.
# The core leaves one row out at the north and south edges, so that the rails and their via stacks stay
# inside the outline; the banks stand flush with the die's corners.
export DIE_AREA            = 0 0 198.99 397.98
export CORE_AREA           = 0 0.27 198.99 397.71
export PRE_FLOORPLAN_TCL   = flow/btb_top/die.tcl
export BANK_NETLIST        = build/btb_bank/results/asap7/btb_bank/base/1_2_yosys.v
export MACRO_PLACEMENT_TCL = flow/btb_top/floorplan.tcl
export PDN_TCL             = flow/btb_top/pdn.tcl
export POST_FLOORPLAN_TCL  = flow/btb_top/scan_swap.tcl
export POST_PDN_TCL        = flow/btb_top/pins.tcl

# Cut the rows 1.08 um beside and 1.62 um above and below every macro
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.62

# Placement
# Pack the crossing's cells at 0.65
# At 0.50, with the mouth blockages of floorplan.tcl, the cells spread into both arms and the tree reached
# the top's registers 80 ps later (701 ps at SS, at the 700 ps limit). The blockages alone ease the
# crossing's routing.
export PLACE_DENSITY    = 0.65
export POST_GLOBAL_PLACE_TCL = flow/btb_top/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl

# Repair slew and capacitance with 20% in hand
# Routed wires came out longer than placement's estimate, and a 91-load buffer in the bank reached 335 ps
# at SS against the 320 ps limit.
export SLEW_MARGIN      = 20
export CAP_MARGIN       = 20

# Clock tree and repair
# SLVT tree buffers: with LVT the routed tree's insertion reached 761 ps at SS and the registers spread
# over 135 ps; on one placement the estimated insertion fell from 748 to 705 ps and the spread from 129 to
# 102 ps with SLVT.
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = flow/btb_top/clock_prepare.tcl
export POST_CTS_TCL     = flow/btb_top/clock_finish.tcl
export CLOCK_PAD_CELL   = BUFx4_ASAP7_75t_L
export CLOCK_ROOT_NET   = clock_root_net

# Clock each bank's pin its registers' mean insertion delay ahead of the top's registers, as its views
# give it at SS.
export CLOCK_BLOCK_LATENCY = btb_bank $(BANK_VIEWS)/btb_bank_clock_slow.txt

# and 20 ps more, which routing shrank to 12.4 ps on the layout of f111549 (specification, section Clocking)
export CLOCK_BLOCK_LEAD = 20

# Clock the register files 60 ps ahead of the registers at SS, as the bank does its memories. Their
# inputs need 50 ps of hold.
export MEMORY_CLOCK_LEAD = 60

# Repair hold with 15 ps in hand and the scan inputs with 6 ps, and setup with 20 ps, as in the bank
export HOLD_SLACK_MARGIN = 15
export SCAN_HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 20

# Free the scan flops and the delay cells for repair after the tree
export REPAIR_FREED_CELLS = SDFH*_ASAP7_75t_* HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* \
                            HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Routing
# Signals stay on M1 to M7. The bank's abstract blocks M1 to M5 and the floorplan M6 over each bank,
# so a wire crosses a bank on M7 only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = flow/btb_top/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/btb_top/global_route_layers.tcl

export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = flow/common/scan_hold.tcl

# Skip antenna repair, which the kit's rules don't need
# After it ran on the congested global route, the flow's next parasitics estimate found no global
# route (EST-0005).
export SKIP_ANTENNA_REPAIR = 1

# Skip antenna repair after detailed routing too: each round is another detailed route.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Final report
export PRE_FINAL_REPORT_TCL = flow/btb_top/layer_rc.tcl
