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
# are written by bank_views.tcl from the placed bank, one corner a file.
export BANK_VIEWS       = build/btb_bank_views
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BANK_VIEWS)/btb_bank.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS) $(BANK_VIEWS)/btb_bank_slow.lib
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEWS)/btb_bank_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEWS)/btb_bank_fast.lib
export GDS_ALLOW_EMPTY  = fakeregfile.*
export LAYER_PARASITICS_FILE = flow/common/wire_rc.tcl

# Synthesis
# The same settings as the bank: adders as plain logic, and ABC once in the flow's own pass.
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# Floorplan
# die.tcl sizes the die from both synthesized netlists before the floorplan is made.
export PRE_FLOORPLAN_TCL   = flow/btb_top/die.tcl
export BANK_NETLIST        = build/btb_bank/results/asap7/btb_bank/base/1_2_yosys.v
export MACRO_PLACEMENT_TCL = flow/btb_top/floorplan.tcl
export PDN_TCL             = flow/btb_top/pdn.tcl
export POST_FLOORPLAN_TCL  = flow/btb_top/scan_swap.tcl
export POST_PDN_TCL        = flow/btb_top/pins.tcl

# Cut the rows 1.08 um beside and 1.62 um above and below every macro, so that no cell sits in the
# strips between the banks and the register files.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.62

# Placement
# Every cell sits in the spine, whose rows the top's cells fill to about 58% after repair.
export PLACE_DENSITY    = 0.65
export POST_GLOBAL_PLACE_TCL = flow/btb_top/scan_stitch.tcl
export PRE_RESIZE_TCL   = flow/btb_top/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = flow/btb_top/clock_prepare.tcl
export POST_CTS_TCL     = flow/btb_top/clock_finish.tcl
export HOLD_SLACK_MARGIN = 15

# Routing
# Signals stay on M1 to M7. The bank's abstract blocks M1 to M5 and the floorplan M6 over each bank,
# so a wire crosses a bank on M7 only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL     = flow/btb_top/fastroute.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/btb_top/layer_rc.tcl
