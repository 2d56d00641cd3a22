# Supply feed points for sign-off

# Included by the root Makefile. The two fragments are committed, so make rewrites one only when the
# script or a database that it reads is newer. It builds no database, and with none there the script
# fails. The bank's landing points need the top's floorplan as well, because the top's grid and the
# banks' placement decide where its straps cross the bank's pins.

SOURCES_TOP_DB ?= build/btb_top/results/asap7/btb_top/base/2_floorplan.odb
SOURCES_BANK_DB ?= build/btb_bank/results/asap7/btb_bank/base/6_final.odb
POWER_SOURCES = openroad -no_init -no_splash -threads 1 -exit scripts/power_sources.tcl

.PHONY: power-sources power-sources-test

power-sources: signoff/btb_top.sources.toml signoff/btb_bank.sources.toml

signoff/btb_top.sources.toml: scripts/power_sources.tcl $(wildcard $(SOURCES_TOP_DB))
	POWER_MODE=bumps POWER_DB=$(SOURCES_TOP_DB) POWER_OUT=$@ $(POWER_SOURCES)

signoff/btb_bank.sources.toml: scripts/power_sources.tcl $(wildcard $(SOURCES_BANK_DB) $(SOURCES_TOP_DB))
	POWER_MODE=landings POWER_DB=$(SOURCES_BANK_DB) POWER_TOP_DB=$(SOURCES_TOP_DB) POWER_OUT=$@ $(POWER_SOURCES)

# Generator on known bad inputs
power-sources-test:
	tests/cases/power_sources/run.sh $(SOURCES_TOP_DB) $(SOURCES_BANK_DB)
