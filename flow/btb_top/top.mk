# btb_top targets

# Included by the root Makefile, which defines ORFS, TOP_FLOW, BANK_RESULTS and the top-synth,
# top-floorplan and top-place targets.

TOP_RESULTS = build/btb_top/results/asap7/btb_top/base
TOP_ECO_RESULTS = build/btb_top/results/asap7/btb_top/eco

# Bank views from the placed bank
# They let the top start before the bank is routed, so every figure that rests on them is an estimate.
# Each corner is written in a session of its own.
BANK_VIEWS_DIR = build/btb_bank_views
BANK_VIEW_FILES = $(BANK_VIEWS_DIR)/btb_bank.lef $(BANK_VIEWS_DIR)/btb_bank_slow.lib \
                  $(BANK_VIEWS_DIR)/btb_bank_fast.lib $(BANK_VIEWS_DIR)/btb_bank_typ.lib
BANK_VIEW_FLOW = VIEW_STAGE=placed VIEWS_DIR=$(abspath $(BANK_VIEWS_DIR)) $(BANK_FLOW) run \
  RUN_SCRIPT=flow/btb_bank/views.tcl

.PHONY: top-bank-views top-check top-check-floorplan-test top-early top-image top-timing top-congestion top-clean

top-bank-views: $(BANK_VIEW_FILES)

$(BANK_VIEW_FILES) &: $(BANK_RESULTS)/3_place.odb flow/btb_bank/views.tcl constraints/btb_bank.func.sdc
	for corner in slow fast typ; do \
	  VIEW_CORNER=$$corner $(BANK_VIEW_FLOW) RUN_LOG_NAME_STEM=bank_views_$$corner || exit 1; \
	done

$(BANK_RESULTS)/3_place.odb:
	$(MAKE) bank-place

# The top reads the bank's views from synthesis on
TOP_BANK_VIEW_FILES = $(addprefix $(TOP_BANK_VIEWS)/,btb_bank.lef btb_bank_slow.lib btb_bank_fast.lib btb_bank_typ.lib)
top-synth top-floorplan top-place: $(TOP_BANK_VIEW_FILES)

# Clock tree to GDS
# The tree places each bank's clock pin by the registers' mean clock arrival that the routed bank's
# views record, and the GDS takes the routed bank's.
.PHONY: top-cts top-grt top-route top-final top-gds top-signoff top-route-image
top-cts: top-place $(TOP_BANK_VIEWS)/btb_bank_clock_slow.txt
	$(TOP_SYNC)
	$(TOP_FLOW) cts

top-grt: top-cts
	$(TOP_SYNC)
	$(TOP_FLOW) grt

top-route: top-grt
	$(TOP_SYNC)
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) route

top-final: top-route $(BANK_RESULTS)/6_final.gds
	$(TOP_SYNC)
	test -f $(TOP_RESULTS)/6_final.gds || $(TOP_FLOW) finish

top-gds: top-final

top-signoff: top-eco
	signoff run signoff/btb_top.toml -j $(NUM_CORES) -D top_results=$(TOP_ECO_RESULTS) --out build/signoff/btb_top

# Draw the routed top in 64 colours
top-route-image: top-final
	IMAGE_DB=$(TOP_RESULTS)/6_final.odb IMAGE_FILE=runs/btb_top_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/btb_top/place_image.tcl
	convert runs/btb_top_route.png -colors 64 PNG8:runs/btb_top_route.png

# Post-route ECO
# Threshold voltage swaps on the paths short of hold and vias on the edge rails, on the finished
# layout, with no new wire. Sign-off reads the ECO variant.

.PHONY: top-eco
top-eco: top-final
	rm -f $(TOP_ECO_RESULTS)/6_*
	ECO_BASE_RESULTS=$(abspath $(TOP_RESULTS)) $(TOP_FLOW) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=flow/btb_top/eco_fix.tcl RUN_LOG_NAME_STEM=6_eco
	$(TOP_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# Checks and reports on the placed top
CHECK_TOP = $(TOP_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl

top-check: top-place
	CHECK_DB=$(abspath $(TOP_RESULTS)/3_place.odb) $(CHECK_TOP) RUN_LOG_NAME_STEM=check_floorplan

# Floorplan check on the top's bad inputs
top-check-floorplan-test: top-place
	CASE_DIR=build/tests/btb_top tests/cases/run_check_cases.sh btb_top $(abspath $(TOP_RESULTS)/3_place.odb) \
	  $(CHECK_TOP) RUN_LOG_NAME_STEM=check_floorplan_case

top-early: top-place
	signoff run signoff/btb_top.toml --early $(TOP_RESULTS)/3_place.odb -D bank_views=$(BANK_VIEWS_DIR) \
	  -j $(NUM_CORES) --out build/signoff_top_early

# Reduce the picture to 16 colours, which keeps it near 60 kB
top-image: top-place
	IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE_FILE=runs/btb_top_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/btb_top/place_image.tcl
	convert runs/btb_top_place.png -colors 16 runs/btb_top_place.png

top-timing: top-place
	for corner in slow fast; do \
	  TIMING_DB=$(abspath $(TOP_RESULTS)/3_place.odb) TIMING_SDC=constraints/btb_top.func.sdc TIMING_CORNER=$$corner \
	    $(TOP_FLOW) run RUN_SCRIPT=scripts/report_placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing_$$corner || exit 1; \
	done

# Congestion map at global routing, reduced to 32 colours
.PHONY: top-congestion-image
top-congestion-image: top-grt
	IMAGE_FILE=$(abspath runs/btb_top_congestion.png) QT_QPA_PLATFORM=offscreen \
	  $(TOP_FLOW) run RUN_SCRIPT=flow/btb_top/congestion_image.tcl RUN_LOG_NAME_STEM=congestion_image
	convert runs/btb_top_congestion.png -resize 440x -colors 32 PNG8:runs/btb_top_congestion.png

top-congestion: top-place
	CONGESTION_DB=$(TOP_RESULTS)/3_place.odb \
	  $(TOP_FLOW) run RUN_SCRIPT=flow/btb_top/congestion.tcl RUN_LOG_NAME_STEM=congestion_place

top-clean:
	rm -rf build/btb_top $(BANK_VIEWS_DIR)

# Bank port paths after the tree, by placement
top-port-paths: top-cts
	PORT_PATHS_DB=$(abspath $(TOP_RESULTS)/4_cts.odb) \
	  $(TOP_FLOW) run RUN_SCRIPT=scripts/bank_port_paths.tcl RUN_LOG_NAME_STEM=port_paths
