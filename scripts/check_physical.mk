# Physical checks on the final databases

# Included by the root Makefile, which defines BANK_FLOW and TOP_FLOW. The targets check whatever final
# database is there and build nothing.

BANK_FINAL_DB = build/btb_bank/results/asap7/btb_bank/base/6_final.odb
TOP_FINAL_DB = build/btb_top/results/asap7/btb_top/eco/6_final.odb

.PHONY: bank-physical top-physical check-physical-test

bank-physical:
	PHYSICAL_DB=$(abspath $(BANK_FINAL_DB)) \
	  $(BANK_FLOW) run RUN_SCRIPT=scripts/check_physical.tcl RUN_LOG_NAME_STEM=check_physical

top-physical:
	PHYSICAL_DB=$(abspath $(TOP_FINAL_DB)) \
	  $(TOP_FLOW) run RUN_SCRIPT=scripts/check_physical.tcl RUN_LOG_NAME_STEM=check_physical

# Physical check on known bad inputs
check-physical-test:
	tests/cases/run_physical_cases.sh $(abspath $(BANK_FINAL_DB)) $(abspath $(TOP_FINAL_DB))
