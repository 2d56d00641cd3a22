# Scan inputs in functional mode

# Included by the root Makefile. The proof reads the final netlists of both levels, so run it after both
# flows have finished, or point the netlist variables at other netlists of the same design.
SCAN_INPUTS_TOP_NETLIST ?= build/btb_top/results/asap7/btb_top/eco/6_final.v
SCAN_INPUTS_BANK_NETLIST ?= build/btb_bank/results/asap7/btb_bank/base/6_final.v
SCAN_INPUTS_WORK ?= build/scan_inputs

SCAN_INPUTS_SETTINGS = FLOW_HOME=$(FLOW_HOME) SCAN_INPUTS_WORK=$(SCAN_INPUTS_WORK) \
  SCAN_INPUTS_TOP_NETLIST=$(SCAN_INPUTS_TOP_NETLIST) SCAN_INPUTS_BANK_NETLIST=$(SCAN_INPUTS_BANK_NETLIST)

.PHONY: scan-inputs scan-inputs-cases

# Prove the setup false path from the core clock's scan inputs
scan-inputs:
	@for netlist in $(SCAN_INPUTS_BANK_NETLIST) $(SCAN_INPUTS_TOP_NETLIST); do \
	  if [ ! -s $$netlist ]; then \
	    echo "scan-inputs: FAIL $$netlist is missing. Finish both levels' flows, or set SCAN_INPUTS_TOP_NETLIST and SCAN_INPUTS_BANK_NETLIST."; \
	    exit 1; \
	  fi; \
	done
	$(SCAN_INPUTS_SETTINGS) scripts/scan_inputs.sh

# Bad inputs, each of which must fail the proof
scan-inputs-cases:
	$(SCAN_INPUTS_SETTINGS) tests/cases/scan_inputs/run.sh
