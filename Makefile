# Benbecula-TXD build, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/txd.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include flow/flow.mk
include tools/handoff.mk
include flow/handoff.mk
include flow/invalidate.mk
include flow/power.mk
include flow/spare.mk
include flow/clear.mk

.PHONY: help vectors model-check model bench bench-mutants early floorplan-gate ci clean

help:
	@echo "make bench | ci | synth | floorplan | place | cts | route | finish | signoff | views | model | vectors"

# REFERENCE MODEL AND VECTORS
vectors:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/txd_model.py --self-test

# Protocol models, outside CI: rumur from Debian
model:
	protocol/run.sh build/protocol

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/mutants

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: place
	$(SIGNOFF) run $(CONFIG) --early $(TXD_BUILD)/place/txd.def --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed design, each miss held to signoff/pending
floorplan-gate: place
	@mkdir -p $(TXD_BUILD)/place
	-TXD_BUILD=$(TXD_BUILD) openroad -exit scripts/check_floorplan.tcl > $(TXD_BUILD)/place/floorplan_check.log 2>&1
	$(PYTHON) scripts/pending_gate.py floorplan_ $(TXD_BUILD)/place/floorplan_check.log signoff/pending

# CI: bench, the flow at full size, early sign-off, the floorplan targets and the frozen outline, the release 1.1
# ECO's bench and stage, and the release 1.4 bench
ci: model-check bench-mutants early floorplan-gate outline-check outline-fault route-gate equiv eco-bench-mutants \
  eco-route-gate clear-bench

clean:
	rm -rf build/txd build/signoff build/protocol
