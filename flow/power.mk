POWER_BUILD ?= $(CURDIR)/build/power
POWER_LAYOUT = $(POWER_BUILD)/layout
POWER_CONFIG := signoff/txd_power.toml
POWER_VTS = L SL R
POWER_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
POWER_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

POWER_STAGE_RUN = mkdir -p $(POWER_BUILD)/start && cp $(ECO_LAYOUT)/final.odb $(POWER_BUILD)/start/txd.odb && \
	FLOW_VTS="$(POWER_VTS)" TXD_BUILD=$(POWER_BUILD) $(PNR_RUN_IN) flow/txd/power_recovery.tcl && \
	$(call gds_merge,$(POWER_LAYOUT),$(POWER_LEF),$(POWER_GDS))

.PHONY: power-layout
power-layout: eco-layout
	$(call stage_in,$(POWER_BUILD),recovery,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/power_recovery.tcl \
	  $(ECO_LAYOUT)/final.def,$(PNR_TOOL_VERSION),$(POWER_STAGE_RUN))
	@cp $(POWER_BUILD)/recovery/stamp $(POWER_LAYOUT)/stamp
	@cat $(POWER_BUILD)/recovery/reports/summary.txt
	@grep '^recovery:' $(POWER_BUILD)/recovery/recovery.log

# CHECKS OF THE RECOVERED LAYOUT
# The release's own targets, pointed at the recovery's folders. Routing is that of release 1.1, so the route
# gate reads the router's report of the 1.1 stage, and sign-off's frozen layers show that no wire changed.
POWER_HANDOFF = HANDOFF_LAYOUT=$(POWER_LAYOUT) HANDOFF_SYNTH=$(ECO_BUILD)/synth HANDOFF_OUT=$(POWER_BUILD) \
  HANDOFF_AFTER= SIGNOFF_RUN_OUT=$(SIGNOFF_OUT)/txd-power GATE_ROUTE_REPORTS=$(ECO_BUILD)/invalidate/reports \
  RTL_FILES="$(ECO_RTL_FILES)" FLOW_VTS="$(POWER_VTS)" VT_SHARE_LIMIT=$(POWER_SLVT_LIMIT)
# No more SLVT than release 1.1's 13.79%
POWER_SLVT_LIMIT = 13.79

.PHONY: power-route-gate power-views power-view-compare power-abstract-check power-tag-loop power-slack-compare \
  power-vt-share power-clock-tree power-clock-spread power-scan-shift power-xcheck power-floorplan-check power-equiv power-ci
power-route-gate: power-layout
	$(MAKE) --no-print-directory route-gate $(POWER_HANDOFF)

power-views power-view-compare power-abstract-check power-tag-loop power-slack-compare power-vt-share power-clock-spread \
  power-clock-tree: power-layout
	$(MAKE) --no-print-directory $(patsubst power-%,%,$@) $(POWER_HANDOFF)

power-scan-shift: power-layout
	$(MAKE) --no-print-directory scan-shift $(POWER_HANDOFF) RING_RESET_VALUES="$(ECO_RING_RESET_VALUES)"

power-xcheck: eco-src
	$(MAKE) --no-print-directory xcheck $(POWER_HANDOFF)

# The placement is that of release 1.1, so the targets are judged as the ECO's are
power-floorplan-check: power-layout
	-CHECK_ADDED_DEF=$(POWER_LAYOUT)/final.def CHECK_BASE_DEF=$(TXD_BUILD)/layout/final.def \
	  CHECK_EXCEPT="$(ECO_FLOORPLAN_ROUTED_ITEMS)" TXD_BUILD=$(TXD_BUILD) FLOW_VTS="$(POWER_VTS)" \
	  openroad -exit scripts/check_floorplan.tcl > $(POWER_BUILD)/floorplan_check_placed.log 2>&1
	-CHECK_DEF=$(POWER_LAYOUT)/final.def CHECK_ONLY="$(ECO_FLOORPLAN_ROUTED_ITEMS)" TXD_BUILD=$(TXD_BUILD) \
	  FLOW_VTS="$(POWER_VTS)" openroad -exit scripts/check_floorplan.tcl > $(POWER_BUILD)/floorplan_check_routed.log 2>&1
	$(PYTHON) scripts/pending_gate.py power_floorplan_ $(POWER_BUILD)/floorplan_check_placed.log signoff/pending
	$(PYTHON) scripts/pending_gate.py power_floorplan_ $(POWER_BUILD)/floorplan_check_routed.log signoff/pending

# EQUIVALENCE
# The final netlist against the synthesis of the patched RTL, that synthesis against the patched RTL, and the
# first check again on the final netlist with one AND3 turned into an OR3, where it must find the difference
POWER_EQUIV_FAULT_CELL = $(ECO_EQUIV_FAULT_CELL)
power-equiv: power-layout eco-synth
	$(EQUIV_NETLISTS_RUN) $(ECO_BUILD)/synth/txd.v $(POWER_LAYOUT)/final.v $(POWER_BUILD)/equiv_netlist
	@test -d $(ECO_BUILD)/synth/stages || { echo "power-equiv: no synthesis stages in $(ECO_BUILD)/synth"; exit 1; }
	$(EQUIV_RUN) $(ECO_BUILD)/synth/txd.v $(ECO_BUILD)/synth/stages $(POWER_BUILD)/equiv_rtl $(ECO_RTL_FILES)
	@mkdir -p $(POWER_BUILD)/equiv_fault/netlist
	sed 's/^\( *\)AND3x1_ASAP7_75t_\(S\?L\|R\) $(POWER_EQUIV_FAULT_CELL) /\1OR3x1_ASAP7_75t_\2 $(POWER_EQUIV_FAULT_CELL) /' \
	  $(POWER_LAYOUT)/final.v > $(POWER_BUILD)/equiv_fault/netlist/final.v
	@test $$(diff $(POWER_LAYOUT)/final.v $(POWER_BUILD)/equiv_fault/netlist/final.v | grep -c '^>') -eq 1 \
	  || { echo "power-equiv: the fault was not planted on $(POWER_EQUIV_FAULT_CELL)"; exit 1; }
	$(EQUIV_NETLISTS_RUN) $(ECO_BUILD)/synth/txd.v $(POWER_BUILD)/equiv_fault/netlist/final.v $(POWER_BUILD)/equiv_fault/run \
	  > $(POWER_BUILD)/equiv_fault/run.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "power-equiv: the planted fault was found (exit 1)"; \
	  else echo "power-equiv: the planted fault gave exit $$status, not 1"; exit 1; fi

# LEAKAGE AND HOLD AGAINST RELEASE 1.1
# Sign-off's power check of 1.1 at TT and SS and of 1.2 at SS and FF, and 1.1's timing, side by side in folders of
# their own. The standard cells' leakage of 1.2 must stay within 60% of 1.1's at each corner, and hold at every
# endpoint is compared with 1.1's.
POWER_LEAKAGE_SHARE = 60
power_corner_run = $(SIGNOFF) run $(1) --only $(2) -D power_corner=$(3) -j 2 --out $(SIGNOFF_OUT)/$(4) \
	  > $(SIGNOFF_OUT)/$(4).log 2>&1

.PHONY: power-corner-runs power-leakage power-hold-compare
power-corner-runs: power-layout eco-layout
	@mkdir -p $(SIGNOFF_OUT)
	( $(call power_corner_run,signoff/txd_eco_corner.toml,power,TT,txd-eco-TT) ) & tt=$$!; \
	( $(call power_corner_run,signoff/txd_eco_corner.toml,power,SS,txd-eco-SS) ) & ss=$$!; \
	( $(call power_corner_run,signoff/txd_eco_corner.toml,slack,TT,txd-eco-timing) ) & timing=$$!; \
	( $(call power_corner_run,signoff/txd_power_corner.toml,power,SS,txd-power-SS) ) & power=$$!; \
	( $(call power_corner_run,signoff/txd_power_corner.toml,power,FF,txd-power-FF) ) & fast=$$!; \
	status=0; for job in $$tt $$ss $$timing $$power $$fast; do wait $$job || status=1; done; \
	tail -n 1 $(addprefix $(SIGNOFF_OUT)/,txd-eco-TT.log txd-eco-SS.log txd-eco-timing.log txd-power-SS.log \
	  txd-power-FF.log); \
	test $$status -eq 0

power-leakage:
	$(PYTHON) scripts/leakage_split.py $(SIGNOFF_OUT)/txd-power/power/instances.tsv \
	  --baseline $(SIGNOFF_OUT)/txd-eco-TT/power/instances.tsv --target-share $(POWER_LEAKAGE_SHARE)
	$(PYTHON) scripts/leakage_split.py $(SIGNOFF_OUT)/txd-power-SS/power/instances.tsv \
	  --baseline $(SIGNOFF_OUT)/txd-eco-SS/power/instances.tsv --target-share $(POWER_LEAKAGE_SHARE)

# Each finding is held to signoff/pending under power_hold_
power-hold-compare:
	-$(PYTHON) scripts/hold_compare.py --before $(SIGNOFF_OUT)/txd-eco-timing/timing \
	  --after $(SIGNOFF_OUT)/txd-power/timing > $(POWER_BUILD)/hold_compare.log 2>&1
	@grep -E '^(hold|PASS|FAIL|error)' $(POWER_BUILD)/hold_compare.log
	$(PYTHON) scripts/pending_gate.py power_ $(POWER_BUILD)/hold_compare.log signoff/pending

# SIGN-OFF OF THE RECOVERY
.NOTPARALLEL: power-signoff
power-signoff-run: power-layout power-views
	$(SIGNOFF) run $(POWER_CONFIG) -j 4 --out $(SIGNOFF_OUT)/txd-power

power-signoff: power-layout power-views power-signoff-run power-tag-loop power-slack-compare power-view-compare \
  power-abstract-check power-vt-share power-clock-tree power-clock-spread power-scan-shift power-xcheck power-floorplan-check \
  power-equiv \
  power-corner-runs power-leakage power-hold-compare
	@echo "recovery sign-off command and own checks passed"

# CI: the recovery stage and its route gate
power-ci: power-route-gate


# The standard cells by Vt flavour
.PHONY: power-picture
power-picture: power-layout
	@mkdir -p $(POWER_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/vt_picture.py --def $(POWER_LAYOUT)/final.def \
	  --lef $(LAYOUT_LEFS) $(POWER_LEF) --out $(POWER_BUILD)/pictures/txd_vt.png
