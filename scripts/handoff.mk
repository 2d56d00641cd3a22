# Hand-off views

# Included by the root Makefile. The views are copied or written from the finished levels and from
# sign-off's extraction, which must be there already. Nothing here starts the flow or sign-off.

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS := $(if $(filter 1 2 3,$(NUM_CORES)),$(NUM_CORES),4)

# Inputs
# The top's Liberty is written from the functional constraints that sign-off times, not from the flow's
# stage SDC. The database and SDC can point at a stand-in, and with HANDOFF_TOP_WITHOUT_SPEF=1 the
# Liberty is written without parasitics. That is only for trying the views before the top is routed.
HANDOFF_TOP_RESULTS ?= build/btb_top/results/asap7/btb_top/eco
HANDOFF_BANK_RESULTS ?= build/btb_bank/results/asap7/btb_bank/base
HANDOFF_TOP_DB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_RESULTS)/6_final.v
HANDOFF_TOP_SDC ?= constraints/btb_top.func.sdc
HANDOFF_TOP_PARASITICS ?= build/signoff/btb_top/parasitics
HANDOFF_BANK_PARASITICS ?= build/signoff/btb_bank/parasitics
HANDOFF_TOP_WITHOUT_SPEF ?= 0

# Name the inputs by absolute path
# The root Makefile has rules for the bank's views that run the bank's flow. Under another name the
# same files are plain inputs here, and a missing one stops the build with one of the rules below.
HANDOFF_TOP_INPUTS = $(abspath $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_NETLIST))
HANDOFF_BANK_INPUTS = $(abspath $(addprefix $(HANDOFF_BANK_RESULTS)/,btb_bank.lef btb_bank_slow.lib \
                        btb_bank_fast.lib 6_final.v 6_final.gds))
HANDOFF_TOP_SPEF = $(abspath $(addprefix $(HANDOFF_TOP_PARASITICS)/,SS.spef FF.spef))
HANDOFF_BANK_SPEF = $(abspath $(addprefix $(HANDOFF_BANK_PARASITICS)/,SS.spef FF.spef))
HANDOFF_SOURCES = $(abspath $(HANDOFF_TOP_SDC) constraints/btb_top.func.sdc constraints/btb_top.shift.sdc \
                    constraints/btb_bank.func.sdc constraints/btb_bank.shift.sdc flow/btb_top/views.tcl \
                    scripts/check_handoff.py)

$(HANDOFF_TOP_INPUTS):
	@echo "handoff: missing $@, run the top's flow first (make top-final)"; exit 1

$(HANDOFF_BANK_INPUTS):
	@echo "handoff: missing $@, run the bank's flow first (make bank-views)"; exit 1

$(HANDOFF_TOP_SPEF):
	@echo "handoff: missing $@, run make signoff (or make top-signoff) first"; exit 1

$(HANDOFF_BANK_SPEF):
	@echo "handoff: missing $@, run make signoff (or make bank-signoff) first"; exit 1

$(sort $(HANDOFF_SOURCES)):
	@echo "handoff: missing $@"; exit 1

# Views
HANDOFF_VIEWS = btb_top.gds btb_bank.gds btb_top.lef btb_bank.lef btb_top_slow.lib btb_top_fast.lib \
                btb_bank_slow.lib btb_bank_fast.lib btb_top.v btb_bank.v btb_top_slow.spef btb_top_fast.spef \
                btb_bank_slow.spef btb_bank_fast.spef btb_top_func.sdc btb_top_shift.sdc btb_bank_func.sdc \
                btb_bank_shift.sdc

.PHONY: handoff handoff-inputs

# Check every input before the first view
# The check reads the GDS views with KLayout's Python module, which the flow's interpreter has.
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The kit's extraction rules are one RC set, and sign-off writes its one extraction for every corner, so the
# slow and fast SPEF of each level are the same file.
handoff: handoff-inputs $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	$(HANDOFF_PYTHON) scripts/check_handoff.py --one-rc-set $(HANDOFF_DIR)

handoff-inputs: $(HANDOFF_TOP_INPUTS) $(HANDOFF_BANK_INPUTS) $(HANDOFF_TOP_SPEF) $(HANDOFF_BANK_SPEF) \
                $(sort $(HANDOFF_SOURCES))
	@echo "handoff: every input is present"

# Copy through a temporary name, so that an interrupted copy leaves no view behind
HANDOFF_COPY = @mkdir -p $(@D) && echo "handoff: $(@F) from $<" && cp $< $@.part && mv $@.part $@

$(HANDOFF_DIR)/btb_top.gds: $(abspath $(HANDOFF_TOP_GDS)) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_top.v: $(abspath $(HANDOFF_TOP_NETLIST)) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_top_slow.spef: $(abspath $(HANDOFF_TOP_PARASITICS)/SS.spef) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_top_fast.spef: $(abspath $(HANDOFF_TOP_PARASITICS)/FF.spef) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_top_func.sdc: $(abspath constraints/btb_top.func.sdc) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_top_shift.sdc: $(abspath constraints/btb_top.shift.sdc) ; $(HANDOFF_COPY)

$(HANDOFF_DIR)/btb_bank.gds: $(abspath $(HANDOFF_BANK_RESULTS)/6_final.gds) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_bank_func.sdc: $(abspath constraints/btb_bank.func.sdc) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_bank_shift.sdc: $(abspath constraints/btb_bank.shift.sdc) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_bank.lef: $(abspath $(HANDOFF_BANK_RESULTS)/btb_bank.lef) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_bank_slow.lib: $(abspath $(HANDOFF_BANK_RESULTS)/btb_bank_slow.lib) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_bank_fast.lib: $(abspath $(HANDOFF_BANK_RESULTS)/btb_bank_fast.lib) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_bank.v: $(abspath $(HANDOFF_BANK_RESULTS)/6_final.v) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_bank_slow.spef: $(abspath $(HANDOFF_BANK_PARASITICS)/SS.spef) ; $(HANDOFF_COPY)
$(HANDOFF_DIR)/btb_bank_fast.spef: $(abspath $(HANDOFF_BANK_PARASITICS)/FF.spef) ; $(HANDOFF_COPY)

# Write the top's Liberty and abstract
# The sessions run one after the other, each with its own corner's libraries. The views are moved
# into place only when both have ended well.
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_DIR)/,btb_top.lef btb_top_slow.lib btb_top_fast.lib)
HANDOFF_TOP_VIEW_WORK = $(abspath $(HANDOFF_WORK)/views)
HANDOFF_TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(HANDOFF_THREADS) \
  DESIGN_CONFIG=flow/btb_top/config.mk WORK_HOME=$(HANDOFF_WORK) BANK_VIEWS=$(abspath $(HANDOFF_BANK_RESULTS))

$(HANDOFF_TOP_VIEWS) &: $(abspath $(HANDOFF_TOP_DB) $(HANDOFF_TOP_SDC) flow/btb_top/views.tcl) \
                        $(abspath $(addprefix $(HANDOFF_BANK_RESULTS)/,btb_bank_slow.lib btb_bank_fast.lib)) \
                        $(if $(filter 1,$(HANDOFF_TOP_WITHOUT_SPEF)),,$(HANDOFF_TOP_SPEF))
	rm -f $(addprefix $(HANDOFF_TOP_VIEW_WORK)/,$(notdir $(HANDOFF_TOP_VIEWS)))
	for corner in slow fast; do \
	  echo "handoff: btb_top views at $$corner, $(HANDOFF_THREADS) threads"; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(HANDOFF_TOP_VIEW_WORK) VIEW_DB=$(abspath $(HANDOFF_TOP_DB)) \
	  VIEW_SDC=$(HANDOFF_TOP_SDC) VIEW_PARASITICS=$(abspath $(HANDOFF_TOP_PARASITICS)) \
	  VIEW_WITHOUT_SPEF=$(if $(filter 1,$(HANDOFF_TOP_WITHOUT_SPEF)),1,0) \
	    $(HANDOFF_TOP_FLOW) run RUN_SCRIPT=flow/btb_top/views.tcl RUN_LOG_NAME_STEM=handoff_views_$$corner \
	    || exit 1; \
	done
	mkdir -p $(HANDOFF_DIR)
	for view in $(notdir $(HANDOFF_TOP_VIEWS)); do \
	  test -s $(HANDOFF_TOP_VIEW_WORK)/$$view || { echo "handoff: the sessions wrote no $$view"; exit 1; }; \
	  cp $(HANDOFF_TOP_VIEW_WORK)/$$view $(HANDOFF_DIR)/$$view.part && mv $(HANDOFF_DIR)/$$view.part $(HANDOFF_DIR)/$$view; \
	done
	@echo "handoff: btb_top.lef, btb_top_slow.lib and btb_top_fast.lib written"

# Views check on known bad inputs
.PHONY: handoff-cases
handoff-cases:
	HANDOFF_PYTHON='$(HANDOFF_PYTHON)' tests/cases/handoff/run.sh
