# Scan shift simulation

SCAN_DIR ?= build/scan_shift
SCAN_BANK_NETLIST ?= build/signoff/btb_bank/layout/final.v
SCAN_TOP_NETLIST ?= build/signoff/btb_top/layout/final.v
SCAN_SIMULATOR ?= icarus
SCAN_TIMEOUT ?= 3600
SCAN_BLACK_BOXES ?= fakeram_256x128 fakeram7_256x32 fakeregfile_64x64

SCAN_OPTIONS = --timeout $(SCAN_TIMEOUT) $(foreach cell,$(SCAN_BLACK_BOXES),--black-box $(cell))
SCAN_RUN = tests/scan/run.sh --simulator $(SCAN_SIMULATOR) $(SCAN_OPTIONS)

.PHONY: scan-shift scan-shift-bank scan-shift-top scan-netlist scan-shift-cases

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank:
	$(SCAN_RUN) btb_bank $(SCAN_DIR)/btb_bank $(SCAN_BANK_NETLIST)

# The top's netlist holds the banks as instances, so the bank's netlist goes with it
scan-shift-top:
	$(SCAN_RUN) btb_top $(SCAN_DIR)/btb_top $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST)

# Write a netlist from a database that sign-off has not exported, such as a placed top
SCAN_DB ?= build/btb_top/results/asap7/btb_top/base/3_place.odb
SCAN_NETLIST ?= $(SCAN_DIR)/btb_top_place.v

scan-netlist:
	mkdir -p $(dir $(SCAN_NETLIST))
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) openroad -no_init -no_splash -threads 4 -exit tests/scan/write_netlist.tcl

# Spoiled copies of the bank's netlist, each of which must fail
# The floating enable case shows unknowns, so the cases always run in Icarus.
scan-shift-cases:
	tests/cases/scan/run_cases.sh $(SCAN_BANK_NETLIST) $(SCAN_DIR)/cases tests/scan/run.sh --simulator icarus $(SCAN_OPTIONS)
