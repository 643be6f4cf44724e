# RELEASE 1.1: THE INVALIDATION ECO ON THE ROUTED 1.0 LAYOUT
# The locked RTL and bench are copied to build/eco/src and patched there. eco/design.json names the copy.
ECO_BUILD ?= $(CURDIR)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
# eco/design.json names build/eco/src; a build folder of another name takes the same files from its own copy
ECO_RTL_FILES := $(patsubst build/eco/src/%,$(ECO_SRC)/%,$(shell sed -n '/"files"/,/\]/{p;/\]/q}' eco/design.json | grep -o '"[^"]*\.s\?v"' | tr -d '"'))
ECO_CONFIG := signoff/txd_eco.toml

.PHONY: eco-src eco-synth eco-bench eco-bench-mutants

# The copy is made afresh whenever a source or a patch changes, and a patch that does not apply cleanly stops it
eco-src:
	@mkdir -p $(ECO_BUILD)
	@inputs=$$(sha256sum rtl/*.sv tb/*.sv tb/models/*.sv $(ECO_PATCHES) | sha256sum | cut -c1-64); \
	if [ -f $(ECO_SRC)/stamp ] && [ "$$(cat $(ECO_SRC)/stamp)" = "$$inputs" ]; then \
	  echo "eco-src: inputs unchanged"; \
	else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch -F 0 < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	  done && \
	  echo "$$inputs" > $(ECO_SRC)/stamp && echo "eco-src: patched copy in $(ECO_SRC)"; \
	fi

eco-synth: eco-src
	$(call stage_in,$(ECO_BUILD),synth,$(ECO_RTL_FILES) eco/design.json constraints/txd_func.sdc $(SYNTH_TOOL_FILES),$(SYNTH_TOOL_VERSION),$(SYNTH_INTO) $(ECO_BUILD)/synth $(ECO_RTL_FILES))
	@cat $(ECO_BUILD)/synth/counts.txt

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench

eco-bench-mutants: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/eco_mutants

# The ECO stage starts from the released layout's final database and writes build/eco/layout. The same patch on
# the released synthesized netlist gives the ECO's own synthesized netlist, build/eco/netlist/txd.v, which its
# sign-off compares with the final one.
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_PATCH = $(ECO_BUILD)/invalidate/patch.tcl
ECO_LIBERTY = $(wildcard $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*))
ECO_STAGE_RUN = mkdir -p $(ECO_BUILD)/start $(ECO_BUILD)/invalidate && \
	cp $(TXD_BUILD)/layout/final.odb $(ECO_BUILD)/start/txd.odb && \
	$(PYTHON) flow/txd/eco_patch.py --patched $(ECO_BUILD)/synth/txd.v --routed $(TXD_BUILD)/layout/final.v \
	  --liberty $(ECO_LIBERTY) --prefix eco11 --out $(ECO_PATCH) > $(ECO_BUILD)/invalidate/patch.log && \
	mkdir -p $(ECO_BUILD)/netlist && \
	$(PYTHON) flow/txd/eco_patch.py --patched $(ECO_BUILD)/synth/txd.v --routed $(TXD_BUILD)/synth/txd.v \
	  --liberty $(ECO_LIBERTY) --prefix eco11 --out $(ECO_BUILD)/netlist/patch.tcl \
	  --netlist-out $(ECO_BUILD)/netlist/txd.v > $(ECO_BUILD)/netlist/patch.log && \
	TXD_BUILD=$(ECO_BUILD) ECO_PATCH=$(ECO_PATCH) $(PNR_RUN_IN) flow/txd/eco_invalidate.tcl && \
	$(call gds_merge,$(ECO_LAYOUT))

.PHONY: eco-layout
eco-layout: finish eco-synth
	$(call stage_in,$(ECO_BUILD),invalidate,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/eco_invalidate.tcl flow/txd/eco_patch.py \
	  $(TXD_BUILD)/layout/final.def $(TXD_BUILD)/synth/txd.v $(ECO_BUILD)/synth/txd.v,$(PNR_TOOL_VERSION),$(ECO_STAGE_RUN))
	@cp $(ECO_BUILD)/invalidate/stamp $(ECO_LAYOUT)/stamp
	@cat $(ECO_BUILD)/invalidate/reports/summary.txt

# CHECKS OF THE ECO LAYOUT
# The release's own targets, pointed at the ECO's folders
ECO_HANDOFF = HANDOFF_LAYOUT=$(ECO_LAYOUT) HANDOFF_SYNTH=$(ECO_BUILD)/synth HANDOFF_OUT=$(ECO_BUILD) HANDOFF_AFTER= \
  SIGNOFF_RUN_OUT=$(SIGNOFF_OUT)/txd-eco GATE_ROUTE_REPORTS=$(ECO_BUILD)/invalidate/reports RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-route-gate eco-equiv eco-early eco-ci
eco-route-gate: eco-layout
	$(MAKE) --no-print-directory route-gate $(ECO_HANDOFF)

# EQUIVALENCE OF THE ECO
# The ECO's final netlist against the synthesis of the patched RTL, register by register, and that synthesis
# against the patched RTL. Then the first check is run once on a bad input, the final netlist with one added
# AND3 turned into an OR3, and must find the difference (exit 1) there.
ECO_EQUIV_FAULT_CELL = eco11_c95
eco-equiv: eco-layout
	$(EQUIV_NETLISTS_RUN) $(ECO_BUILD)/synth/txd.v $(ECO_LAYOUT)/final.v $(ECO_BUILD)/equiv_netlist
	@test -d $(ECO_BUILD)/synth/stages || { echo "eco-equiv: no synthesis stages in $(ECO_BUILD)/synth"; exit 1; }
	$(EQUIV_RUN) $(ECO_BUILD)/synth/txd.v $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equiv_rtl $(ECO_RTL_FILES)
	@mkdir -p $(ECO_BUILD)/equiv_fault/netlist
	sed 's/^\( *\)AND3x1_ASAP7_75t_\(S\?L\) $(ECO_EQUIV_FAULT_CELL) /\1OR3x1_ASAP7_75t_\2 $(ECO_EQUIV_FAULT_CELL) /' \
	  $(ECO_LAYOUT)/final.v > $(ECO_BUILD)/equiv_fault/netlist/final.v
	@test $$(diff $(ECO_LAYOUT)/final.v $(ECO_BUILD)/equiv_fault/netlist/final.v | grep -c '^>') -eq 1 \
	  || { echo "eco-equiv: the fault was not planted on $(ECO_EQUIV_FAULT_CELL)"; exit 1; }
	$(EQUIV_NETLISTS_RUN) $(ECO_BUILD)/synth/txd.v $(ECO_BUILD)/equiv_fault/netlist/final.v $(ECO_BUILD)/equiv_fault/run \
	  > $(ECO_BUILD)/equiv_fault/run.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "eco-equiv: the planted fault was found (exit 1)"; \
	  else echo "eco-equiv: the planted fault gave exit $$status, not 1"; exit 1; fi

# CI: the ECO's bench with mutants and coverage, the ECO stage and its route gate
eco-ci: eco-bench-mutants eco-route-gate

# VIEWS AND OWN CHECKS OF THE ECO LAYOUT
# The added ring_clk registers join the ring reset's expected values
ECO_RING_RESET_VALUES = $(RING_RESET_VALUES) u_ring.invalidate_busy=0 u_ring.invalidate_request=0 \
  u_ring.u_invalidate_acknowledge_sync=0

.PHONY: eco-views eco-view-compare eco-abstract-check eco-tag-loop eco-slack-compare eco-vt-share eco-clock-tree eco-clock-spread \
  eco-scan-shift eco-xcheck eco-floorplan-check eco-signoff-run eco-signoff
eco-views eco-view-compare eco-abstract-check eco-tag-loop eco-slack-compare eco-vt-share eco-clock-tree \
  eco-clock-spread: eco-layout
	$(MAKE) --no-print-directory $(patsubst eco-%,%,$@) $(ECO_HANDOFF)

eco-scan-shift: eco-layout
	$(MAKE) --no-print-directory scan-shift $(ECO_HANDOFF) RING_RESET_VALUES="$(ECO_RING_RESET_VALUES)"

eco-xcheck: eco-src
	$(MAKE) --no-print-directory xcheck $(ECO_HANDOFF)

# The targets are those of the placed design. The ECO has no placed stage and moves and removes no cell, so its
# placed design is the released placed DEF with every cell that the ECO adds, at the place that the ECO gives it
# (its routed DEF against the released routed DEF). The added flops are stitched into the chains only in the
# routed DEF, so the chains, the routing layers and the outline are judged there. Each miss is held to
# signoff/pending under eco_floorplan_
ECO_FLOORPLAN_ROUTED_ITEMS = scan layers outline
eco-floorplan-check: eco-layout
	-CHECK_ADDED_DEF=$(ECO_LAYOUT)/final.def CHECK_BASE_DEF=$(TXD_BUILD)/layout/final.def \
	  CHECK_EXCEPT="$(ECO_FLOORPLAN_ROUTED_ITEMS)" TXD_BUILD=$(TXD_BUILD) openroad -exit scripts/check_floorplan.tcl \
	  > $(ECO_BUILD)/floorplan_check_placed.log 2>&1
	-CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_ONLY="$(ECO_FLOORPLAN_ROUTED_ITEMS)" TXD_BUILD=$(TXD_BUILD) \
	  openroad -exit scripts/check_floorplan.tcl > $(ECO_BUILD)/floorplan_check_routed.log 2>&1
	$(PYTHON) scripts/pending_gate.py eco_floorplan_ $(ECO_BUILD)/floorplan_check_placed.log signoff/pending
	$(PYTHON) scripts/pending_gate.py eco_floorplan_ $(ECO_BUILD)/floorplan_check_routed.log signoff/pending

# The added cells as markers over the released placement
.PHONY: eco-picture
eco-picture: eco-layout
	@mkdir -p $(ECO_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/eco_picture.py --eco $(ECO_LAYOUT)/final.def \
	  --base $(TXD_BUILD)/layout/final.def --lef $(LAYOUT_LEFS) --out $(ECO_BUILD)/pictures/txd_eco_cells.png

# SIGN-OFF OF THE ECO
.NOTPARALLEL: eco-signoff
eco-signoff-run: eco-layout eco-views
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 --out $(SIGNOFF_OUT)/txd-eco

eco-signoff: eco-layout eco-views eco-signoff-run eco-tag-loop eco-slack-compare eco-view-compare eco-abstract-check \
  eco-vt-share eco-clock-tree eco-scan-shift eco-xcheck eco-floorplan-check eco-equiv
	@echo "ECO sign-off command and own checks passed"
