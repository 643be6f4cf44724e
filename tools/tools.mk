# SYNTHESIS, LAYOUT, SIMULATION AND EQUIVALENCE TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_HOOKS := $(wildcard tools/hooks/*.tcl)
SYNTH_TOOL_FILES := tools/synth.tcl
PNR_TOOL_FILES := $(TOOL_HOOKS)
SYNTH_TOOL_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
PNR_TOOL_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)

# synthesis of design.json's sources into $(TXD_BUILD)/synth
# synthesis of design.json's sources, or of the files given after the folder: $(SYNTH_INTO) FOLDER [FILES]
SYNTH_INTO = nice $(GATESYN) tools/synth.tcl
SYNTH_RUN = $(SYNTH_INTO) $(TXD_BUILD)/synth

# one layout stage: $(PNR_RUN) SCRIPT
PNR_RUN = TXD_BUILD=$(TXD_BUILD) $(PNR_RUN_IN)
# one layout stage in the build folder that TXD_BUILD names: TXD_BUILD=FOLDER $(PNR_RUN_IN) SCRIPT
PNR_RUN_IN = FLOW_HOOKS=$(CURDIR)/tools/hooks nice $(LAYPNR) -exit

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: tools-check
tools-check:
	@for command in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) verilator openroad klayout; do \
	  command -v $$command >/dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_TOOL_VERSION); $(PNR_TOOL_VERSION)"
