# Flat timing across both levels

# Included by the root Makefile. Each run reads both levels' sign-off exports at one corner, in an sta session
# of its own, so the four runs can go side by side (make -j4 flat-timing). Run sign-off of the bank and the top
# first. The top's parasitics are required. Each run also times the top through the bank's Liberty views.

FLAT_TIMING_TOP ?= build/signoff/btb_top
FLAT_TIMING_BANK ?= build/signoff/btb_bank
FLAT_TIMING_TOP_NETLIST ?= $(FLAT_TIMING_TOP)/layout/final.v
FLAT_TIMING_BANK_NETLIST ?= $(FLAT_TIMING_BANK)/layout/final.v
FLAT_TIMING_TOP_PARASITICS ?= $(FLAT_TIMING_TOP)/parasitics
FLAT_TIMING_BANK_PARASITICS ?= $(FLAT_TIMING_BANK)/parasitics
FLAT_TIMING_BANK_VIEWS ?= build/btb_bank/results/asap7/btb_bank/base
FLAT_TIMING_CLOCK_LIMITS ?= scripts/flat_timing.limits
FLAT_TIMING_REPORTS ?= runs/flat_timing
FLAT_TIMING_WORK ?= build/flat_timing
FLAT_TIMING_THREADS := $(if $(filter 1 2 3,$(NUM_CORES)),$(NUM_CORES),4)
FLAT_TIMING_RUNS = func_SS func_FF shift_SS shift_FF

# The file and list variables are emptied so that the runs take their files from the settings above alone.
FLAT_TIMING_SETTINGS = FLOW_HOME=$(FLOW_HOME) FLAT_TIMING_DEVELOPMENT=0 FLAT_TIMING_THREADS=$(FLAT_TIMING_THREADS) \
  FLAT_TIMING_TOP_NETLIST=$(FLAT_TIMING_TOP_NETLIST) FLAT_TIMING_BANK_NETLIST=$(FLAT_TIMING_BANK_NETLIST) \
  FLAT_TIMING_TOP_PARASITICS=$(FLAT_TIMING_TOP_PARASITICS) FLAT_TIMING_BANK_PARASITICS=$(FLAT_TIMING_BANK_PARASITICS) \
  FLAT_TIMING_TOP_SPEF= FLAT_TIMING_BANK_SPEF= FLAT_TIMING_LIBERTY= \
  FLAT_TIMING_BANK_VIEWS=$(FLAT_TIMING_BANK_VIEWS) FLAT_TIMING_CLOCK_LIMITS=$(FLAT_TIMING_CLOCK_LIMITS) \
  FLAT_TIMING_REPORTS=$(FLAT_TIMING_REPORTS) FLAT_TIMING_WORK=$(FLAT_TIMING_WORK)

.PHONY: flat-timing flat-timing-cases $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))

# Run every mode and corner, and fail at the end if one failed
flat-timing:
	@failed=""; \
	for run in $(FLAT_TIMING_RUNS); do \
	  $(MAKE) --no-print-directory flat-timing-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: failed:$$failed"; exit 1; fi

$(addprefix flat-timing-,$(FLAT_TIMING_RUNS)): flat-timing-%:
	$(FLAT_TIMING_SETTINGS) scripts/flat_timing.sh $(subst _, ,$*)

# Bad inputs, each of which must fail a functional run at SS
flat-timing-cases:
	$(FLAT_TIMING_SETTINGS) tests/cases/flat_timing/run.sh

# Tables of the documents from the reports
# FLAT_TIMING_LABEL names the run that made the reports, as the tables' captions give it. The specification and
# the integration notes include the tables from doc/flat_timing_tables.inc.
FLAT_TIMING_TABLES ?= doc/flat_timing_tables.inc

.PHONY: flat-timing-tables flat-timing-tables-test
flat-timing-tables:
	@test -n "$(FLAT_TIMING_LABEL)" || { echo "flat-timing-tables: set FLAT_TIMING_LABEL to the run of the reports"; exit 1; }
	python3 scripts/flat_timing_tables.py $(FLAT_TIMING_REPORTS) "$(FLAT_TIMING_LABEL)" $(FLAT_TIMING_TABLES)

# The script on the committed reports and on spoiled copies of them
flat-timing-tables-test:
	tests/cases/flat_timing_tables/run.sh
