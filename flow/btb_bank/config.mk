# btb_bank flow settings

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = btb_bank
export DESIGN_NICKNAME  = btb_bank
export VERILOG_FILES    = rtl/btb_pkg.sv \
                          rtl/btb_bank.sv \
                          $(sort $(wildcard rtl/btb_bank_*.sv)) \
                          rtl/btb_ram_256x128.sv \
                          rtl/btb_ram_256x32.sv \
                          rtl/btb_clock_gate.sv \
                          rtl/btb_sync2.sv
export SDC_FILE         = flow/btb_bank/btb_bank.sdc

# SDC_FILE is gone by the clock tree step, which sources this copy again.
export FLOW_SDC         = flow/btb_bank/btb_bank.sdc

# Libraries
# Both corners carry the memories' typical view, which the constraints derate by 10%.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fakeram.*
export LAYER_PARASITICS_FILE = flow/common/wire_rc.tcl

# Synthesis
# Map adders as plain logic and run ABC once, in the flow's own pass, because the stock adder cells are slow at SS.
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# Floorplan
# The bank is sized to its content (specification, Bank outline): 72.036 um for three memory columns,
# their two pin channels and the cells at about 40% of the free rows, and 181.44 um for two rows of
# memories and a strip of rows along the port edge.
export DIE_AREA         = 0 0 72.036 181.44
export CORE_AREA        = 1.08 1.08 70.956 180.36
export MACRO_PLACEMENT_TCL = flow/btb_bank/floorplan.tcl
export PDN_TCL          = flow/btb_bank/pdn.tcl
export POST_FLOORPLAN_TCL = flow/btb_bank/scan_swap.tcl
export POST_PDN_TCL     = flow/btb_bank/pins.tcl

# Cut the rows 1.62 um above and below each memory, so that the thin strips between stacked memories
# and along the core's edges hold no cells.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.62

# Placement
export PLACE_DENSITY    = 0.60
export POST_GLOBAL_PLACE_TCL = flow/btb_bank/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/common/connect_supplies.tcl

# Repair slew and capacitance with 20% in hand
# Routed wires came out longer than placement's estimate, and a 91-load buffer in the bank reached 335 ps
# at SS against the 320 ps limit.
export SLEW_MARGIN      = 20
export CAP_MARGIN       = 20

# Clock tree and repair
export CTS_BUF_LIST     = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL      = flow/common/macro_clock_detach.tcl
export POST_CTS_TCL     = flow/btb_bank/clock_tree.tcl
export CLOCK_PAD_CELL   = BUFx4_ASAP7_75t_L

# Clock the memories 60 ps ahead of the registers at SS. Their inputs need 50 ps of hold, and the read
# paths gain the same. The write paths into the memories then become the tightest, with about 20 ps of
# setup slack.
export MEMORY_CLOCK_LEAD = 60

# Repair hold with 15 ps in hand, because the bank timed flat inside the top reads a few ps worse.
# Scan inputs get 6 ps, which covers that difference alone.
export HOLD_SLACK_MARGIN = 15
export SCAN_HOLD_SLACK_MARGIN = 6

# Repair setup with 20 ps in hand, which the worst path lost from global routing to extraction.
export SETUP_SLACK_MARGIN = 20

# Free the scan flops and the delay cells for repair after the tree. Synthesis must not use either, and
# the platform bars the delay cells with every fractional-drive cell. Memory and port inputs need 40 to
# 80 ps of hold at FF, which takes four or five of the smallest plain buffers, or one or two delay cells.
export REPAIR_FREED_CELLS = SDFH*_ASAP7_75t_* HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* \
                            HB4xp67_ASAP7_75t_*

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = flow/common/scan_hold.tcl
