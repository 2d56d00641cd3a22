# Dollarbird-BTB build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 4

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets DONT_USE_CELLS with '=',
# which only make's command line overrides.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

BANK_FLOW = $(ORFS) DESIGN_CONFIG=flow/btb_bank/config.mk WORK_HOME=build/btb_bank
BANK_RESULTS = build/btb_bank/results/asap7/btb_bank/base

TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/btb_top/config.mk WORK_HOME=build/btb_top

.PHONY: all ci model bench signoff
.PHONY: bank-synth bank-floorplan bank-place bank-check bank-early bank-image bank-timing bank-clean
.PHONY: top-synth top-floorplan top-place
.PHONY: check-floorplan-test

all: bank-place

# Partition
bank-synth:
	$(BANK_FLOW) synth

bank-floorplan:
	$(BANK_FLOW) floorplan

bank-place:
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

# Top level
top-synth:
	$(TOP_FLOW) synth

top-floorplan:
	$(TOP_FLOW) floorplan

top-place:
	$(TOP_FLOW) place

# Floorplan check on a known bad input
check-floorplan-test: bank-place
	tests/cases/run_check_cases.sh $(abspath $(BANK_RESULTS)/3_place.odb) $(CHECK_BANK)

# Models and bench
model:
	$(MAKE) -C model

bench:
	signoff run signoff/btb_top.toml --only design,bench

ci:
	signoff run signoff/btb_top.toml --only lock,design,bench
	$(MAKE) bank-check
	$(MAKE) check-floorplan-test
	$(MAKE) bank-early

signoff:
	signoff run signoff/btb_bank.toml
	signoff run signoff/btb_top.toml
