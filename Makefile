# Dollarbird-BTB build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
# The top's detailed routing runs on 14 threads. Its first five passes take about 24 CPU-hours and scale with
# the thread count (about 3 h 20 min at 8 threads), while its later passes run on one thread. The router's
# result depends on the count, so this count is pinned too.
TOP_ROUTE_CORES := 14

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets DONT_USE_CELLS with '=',
# which only make's command line overrides.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

BANK_FLOW = $(ORFS) DESIGN_CONFIG=flow/btb_bank/config.mk WORK_HOME=build/btb_bank
BANK_RESULTS = build/btb_bank/results/asap7/btb_bank/base

# The top reads the routed bank's views, or the placed bank's with TOP_BANK_VIEWS=build/btb_bank_views
TOP_BANK_VIEWS ?= $(BANK_RESULTS)
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/btb_top/config.mk WORK_HOME=build/btb_top BANK_VIEWS=$(TOP_BANK_VIEWS)

.PHONY: all ci model bench signoff
.PHONY: bank-synth bank-floorplan bank-place bank-check bank-early bank-image bank-timing bank-clean
.PHONY: bank-cts bank-grt bank-route bank-final bank-gds bank-views bank-signoff bank-route-image bank-final-timing
.PHONY: top-synth top-floorplan top-place
.PHONY: check-floorplan-test

all: bank-place

# Partition
# Each flow target first dates the stages whose inputs are unchanged by content and removes the results
# of the first stage whose inputs changed.
BANK_SYNC = python3 scripts/stage_sync.py bank

bank-synth:
	$(BANK_SYNC)
	$(BANK_FLOW) synth

bank-floorplan:
	$(BANK_SYNC)
	$(BANK_FLOW) floorplan

bank-place:
	$(BANK_SYNC)
	$(BANK_FLOW) place

CHECK_BANK = $(BANK_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

bank-check: bank-place
	CHECK_DB=$(abspath $(BANK_RESULTS)/3_place.odb) $(CHECK_BANK)

bank-early: bank-place
	signoff run signoff/btb_bank.toml --early $(BANK_RESULTS)/3_place.odb

bank-image: bank-place
	IMAGE_DB=$(BANK_RESULTS)/3_place.odb IMAGE_FILE=runs/btb_bank_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/save_image.tcl

bank-timing: bank-place
	TIMING_DB=$(abspath $(BANK_RESULTS)/3_place.odb) TIMING_SDC=constraints/btb_bank.func.sdc TIMING_CORNER=slow \
	  $(BANK_FLOW) run RUN_SCRIPT=scripts/report_placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing

bank-clean:
	rm -rf build/btb_bank

bank-cts: bank-place
	$(BANK_SYNC)
	$(BANK_FLOW) cts

bank-grt: bank-cts
	$(BANK_SYNC)
	$(BANK_FLOW) grt

bank-route: bank-grt
	$(BANK_SYNC)
	$(BANK_FLOW) route

# Run the last stage only when stage_sync has removed its results
# The flow merges the GDS again on every call, with a new date inside, which the top and sign-off take
# for a new layout.
bank-final: bank-route
	$(BANK_SYNC)
	test -f $(BANK_RESULTS)/6_final.gds || $(BANK_FLOW) finish

bank-gds: bank-final

# Views for the top
# Each Liberty view is written in a session with its own corner alone.
# The routed views also record the registers' mean clock arrival at each corner.
BANK_VIEW_OUTPUTS = $(addprefix $(BANK_RESULTS)/,btb_bank.lef btb_bank_slow.lib btb_bank_fast.lib btb_bank_typ.lib \
                      btb_bank_clock_slow.txt btb_bank_clock_fast.txt btb_bank_clock_typ.txt)

# Date the new views with the bank's other results, so that the top's flow doesn't take them for changes
bank-views: bank-final $(BANK_VIEW_OUTPUTS)
	$(BANK_SYNC)

$(BANK_VIEW_OUTPUTS) &: $(BANK_RESULTS)/6_final.odb flow/btb_bank/views.tcl constraints/btb_bank.func.sdc
	for corner in slow fast typ; do \
	  VIEW_CORNER=$$corner $(BANK_FLOW) run RUN_SCRIPT=flow/btb_bank/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    || exit 1; \
	done

bank-signoff: bank-views
	signoff run signoff/btb_bank.toml -j $(NUM_CORES) --out build/signoff/btb_bank

# Draw the routed bank in 64 colours, which keeps the picture under 150 kB
bank-route-image: bank-final
	IMAGE_DB=$(BANK_RESULTS)/6_final.odb IMAGE_FILE=runs/btb_bank_route.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/save_image.tcl
	convert runs/btb_bank_route.png -colors 64 PNG8:runs/btb_bank_route.png

# Timing of the routed bank on its extracted parasitics, at each corner
bank-final-timing: bank-final
	for corner in slow fast; do \
	  TIMING_DB=$(abspath $(BANK_RESULTS)/6_final.odb) TIMING_SPEF=$(abspath $(BANK_RESULTS)/6_final.spef) \
	  TIMING_SDC=constraints/btb_bank.func.sdc TIMING_CORNER=$$corner \
	    $(BANK_FLOW) run RUN_SCRIPT=flow/btb_bank/report_timing.tcl RUN_LOG_NAME_STEM=final_timing_$$corner || exit 1; \
	done

# Post-route ECO
# The script reads the base variant's finished layout and writes 6_1_fill.odb of the eco variant, which
# the flow then reports and streams as it does the base.
BANK_ECO_RESULTS = build/btb_bank/results/asap7/btb_bank/eco

.PHONY: bank-eco
bank-eco: bank-final
	rm -f $(BANK_ECO_RESULTS)/6_*
	ECO_BASE_RESULTS=$(abspath $(BANK_RESULTS)) $(BANK_FLOW) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(BANK_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# Top level
TOP_SYNC = BANK_VIEWS=$(TOP_BANK_VIEWS) python3 scripts/stage_sync.py top

top-synth:
	$(TOP_SYNC)
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_SYNC)
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_SYNC)
	$(TOP_FLOW) place

# Floorplan check on known bad inputs
# The cases log apart, so that they leave the check's own log as it was.
check-floorplan-test: bank-place
	tests/cases/run_check_cases.sh btb_bank $(abspath $(BANK_RESULTS)/3_place.odb) \
	  $(BANK_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_case

# Models and bench
model:
	command -v rumur >/dev/null 2>&1 || (apt-get update -q && apt-get install -y -q rumur)
	$(MAKE) -C model

bench:
	signoff run signoff/btb_top.toml --only design,bench

# Continuous integration
# The bank's views come from its placed database here, so the top's early run rests on estimates.
ci:
	signoff run signoff/btb_top.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff_ci
	$(MAKE) fourstate
	$(MAKE) bank-check
	$(MAKE) check-floorplan-test
	$(MAKE) flat-timing-tables-test
	$(MAKE) signoff-tables-test
	$(MAKE) drt-passes-test
	$(MAKE) signoff-script-test
	signoff run signoff/btb_bank.toml --early $(BANK_RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff_ci_bank_early
	$(MAKE) top-synth TOP_BANK_VIEWS=build/btb_bank_views
	signoff run signoff/btb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D bank_views=build/btb_bank_views \
	  -j $(NUM_CORES) --out build/signoff_ci_top_early

# Sign-off of both levels from a clean build, and every own check
# scripts/signoff.sh runs each check as soon as its inputs exist, beside the flow, and goes on when one fails;
# it fails at the end if any failed. Each check's output is in build/signoff_logs.
.PHONY: signoff-script-test
signoff:
	SIGNOFF_MAKE='$(MAKE)' scripts/signoff.sh

# The sign-off script's order and verdict, with a stand-in for make
signoff-script-test:
	tests/cases/signoff_script/run.sh

# Sign-off tables of the documents (doc/signoff_tables.inc, generated) from both levels' report.json
.PHONY: signoff-tables signoff-tables-test
signoff-tables:
	@test -n "$(SIGNOFF_TABLES_LABEL)" || { echo "signoff-tables: set SIGNOFF_TABLES_LABEL to the run of the reports"; exit 1; }
	python3 scripts/signoff_tables.py build/signoff/btb_bank/report.json build/signoff/btb_top/report.json \
	  "$(SIGNOFF_TABLES_LABEL)" doc/signoff_tables.inc

signoff-tables-test:
	tests/cases/signoff_tables/run.sh

# The detailed routing pass table's script on a short log and on spoiled copies of it
.PHONY: drt-passes-test
drt-passes-test:
	tests/cases/drt_passes/run.sh

# Four-state reset check
.PHONY: fourstate
fourstate:
	tests/fourstate/run.sh

# Top-level targets
include flow/btb_top/top.mk

# Own checks
include scripts/check_physical.mk
include scripts/power_sources.mk
include scripts/flat_timing.mk
include scripts/handoff.mk
include scripts/scan_shift.mk
include scripts/scan_inputs.mk
include scripts/formal.mk
