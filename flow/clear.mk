# RELEASE 1.4: COUNTERS CLEARED BY THE SNAPSHOT, A METAL-ONLY CHANGE WIRED FROM THE 1.3 SPARES
# The locked RTL and bench are copied to build/clear/src and patched there: the patches of release 1.1, then
# those of this release. eco/design_clear.json names the copy.
CLEAR_BUILD ?= $(CURDIR)/build/clear
CLEAR_SRC = $(CLEAR_BUILD)/src
CLEAR_PATCHES = $(ECO_PATCHES) eco/clear_rtl.patch eco/clear_tb.patch
CLEAR_RTL_FILES := $(patsubst build/clear/src/%,$(CLEAR_SRC)/%,$(shell sed -n '/"files"/,/\]/{p;/\]/q}' eco/design_clear.json | grep -o '"[^"]*\.s\?v"' | tr -d '"'))
CLEAR_CONFIG := signoff/txd_clear.toml

.PHONY: clear-src clear-synth clear-bench clear-bench-mutants

clear-src:
	@mkdir -p $(CLEAR_BUILD)
	@inputs=$$(sha256sum rtl/*.sv tb/*.sv tb/models/*.sv $(CLEAR_PATCHES) | sha256sum | cut -c1-64); \
	if [ -f $(CLEAR_SRC)/stamp ] && [ "$$(cat $(CLEAR_SRC)/stamp)" = "$$inputs" ]; then \
	  echo "clear-src: inputs unchanged"; \
	else \
	  rm -rf $(CLEAR_SRC) && mkdir -p $(CLEAR_SRC) && cp -r rtl tb $(CLEAR_SRC)/ && \
	  for patch in $(CLEAR_PATCHES); do \
	    patch -p1 -d $(CLEAR_SRC) --no-backup-if-mismatch -F 0 < $$patch || { echo "clear-src: $$patch does not apply"; exit 1; }; \
	  done && \
	  echo "$$inputs" > $(CLEAR_SRC)/stamp && echo "clear-src: patched copy in $(CLEAR_SRC)"; \
	fi

clear-synth: clear-src
	$(call stage_in,$(CLEAR_BUILD),synth,$(CLEAR_RTL_FILES) eco/design_clear.json constraints/txd_func.sdc $(SYNTH_TOOL_FILES),$(SYNTH_TOOL_VERSION),$(SYNTH_INTO) $(CLEAR_BUILD)/synth $(CLEAR_RTL_FILES))
	@cat $(CLEAR_BUILD)/synth/counts.txt

clear-bench: clear-src
	$(SIGNOFF) run $(CLEAR_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/clear_bench

clear-bench-mutants: clear-src
	$(SIGNOFF) run $(CLEAR_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/clear_mutants

# NETLIST CHANGE
# flow/txd/clear_change.py reads the 1.3 netlist and placement and writes the connections to make (edits.tsv)
# and the table of the spares used; flow/txd/clear_apply.tcl makes them on the 1.3 database.
CLEAR_CHANGE = $(CLEAR_BUILD)/change
CLEAR_CHANGE_RUN = rm -rf $(CLEAR_CHANGE) && mkdir -p $(CLEAR_CHANGE) && \
	$(PYTHON) flow/txd/clear_change.py --netlist $(SPARE_LAYOUT)/final.v --def $(SPARE_LAYOUT)/final.def \
	  --edits $(CLEAR_CHANGE)/edits.tsv --table $(CLEAR_CHANGE)/spares.tsv --complement $(CLEAR_CHANGE)/complement.txt \
	  --label "release 1.3 final DEF sha256 $$(sha256sum $(SPARE_LAYOUT)/final.def | cut -c1-16)..." && \
	CLEAR_START=$(SPARE_LAYOUT)/final.odb CLEAR_EDITS=$(CLEAR_CHANGE)/edits.tsv CLEAR_NETS=$(CLEAR_CHANGE)/nets.txt \
	  CLEAR_DB=$(CLEAR_CHANGE)/txd.odb CLEAR_DEF=$(CLEAR_CHANGE)/txd.def CLEAR_VERILOG=$(CLEAR_CHANGE)/txd.v \
	  FLOW_VTS="$(SPARE_VTS)" $(PNR_RUN_IN) flow/txd/clear_apply.tcl

.PHONY: clear-change
clear-change: spare-layout
	$(call stage_in,$(CLEAR_BUILD),apply,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/clear_change.py flow/txd/clear_apply.tcl \
	  $(SPARE_LAYOUT)/final.def,$(PNR_TOOL_VERSION) vts=$(SPARE_VTS),$(CLEAR_CHANGE_RUN))
	@grep -h '^clear' $(CLEAR_BUILD)/apply/apply.log

# LAYOUT, METAL ONLY
# The router loads every sound wire of the 1.3 layout and routes only the nets that the change touched
# (flow/txd/clear_route.tcl); every other net is marked do-not-touch and gives way only where a changed pin has
# no other way in. flow/txd/clear_moved.py lists those that moved, and stops on a clock net. The router's rule
# check round the changed nets must then find nothing (flow/txd/clear_drc.tcl). Nothing is placed, moved,
# resized or removed.
CLEAR_LAYOUT = $(CLEAR_BUILD)/layout
CLEAR_ROUTE = $(CLEAR_BUILD)/route
CLEAR_DRC_MARGIN_UM = 1.0
CLEAR_STAGE_RUN = rm -rf $(CLEAR_ROUTE) $(CLEAR_BUILD)/routed $(CLEAR_LAYOUT) && \
	mkdir -p $(CLEAR_ROUTE)/reports $(CLEAR_BUILD)/routed && \
	CLEAR_DB_IN=$(CLEAR_CHANGE)/txd.odb CLEAR_NETS=$(CLEAR_CHANGE)/nets.txt CLEAR_REPORTS=$(CLEAR_ROUTE)/reports \
	  CLEAR_DEF_OUT=$(CLEAR_ROUTE)/routed.def CLEAR_DB_OUT=$(CLEAR_BUILD)/routed/txd.odb FLOW_VTS="$(SPARE_VTS)" \
	  $(PNR_RUN_IN) flow/txd/clear_route.tcl > $(CLEAR_ROUTE)/clear_route.log 2>&1 \
	  || { tail -5 $(CLEAR_ROUTE)/clear_route.log; exit 1; } && \
	grep -h '^clear route' $(CLEAR_ROUTE)/clear_route.log && \
	$(PYTHON) flow/txd/clear_moved.py --before $(CLEAR_CHANGE)/txd.def --after $(CLEAR_ROUTE)/routed.def \
	  --nets $(CLEAR_CHANGE)/nets.txt --output $(CLEAR_ROUTE)/moved.txt && \
	cat $(CLEAR_CHANGE)/nets.txt $(CLEAR_ROUTE)/moved.txt > $(CLEAR_ROUTE)/routed_nets.txt && \
	DEF_IN=$(CLEAR_ROUTE)/routed.def CLEAR_DRC_OUT=$(CLEAR_ROUTE)/drc.tsv CLEAR_DRC_MARGIN=$(CLEAR_DRC_MARGIN_UM) CLEAR_NEAR_UM=0.5 \
	  CLEAR_NETS=$(CLEAR_ROUTE)/routed_nets.txt FLOW_VTS="$(SPARE_VTS)" $(PNR_RUN_IN) flow/txd/clear_drc.tcl \
	  > $(CLEAR_ROUTE)/clear_drc.log 2>&1 || { tail -5 $(CLEAR_ROUTE)/clear_drc.log; exit 1; } && \
	grep '^clear drc' $(CLEAR_ROUTE)/clear_drc.log && \
	{ [ ! -s $(CLEAR_ROUTE)/drc.tsv ] || { echo "clear: $$(wc -l < $(CLEAR_ROUTE)/drc.tsv) rule violations on changed nets"; exit 1; }; } && \
	CLEAR_FLOP=$$(awk -F '\t' '$$3 ~ /^clear register/ {print $$1}' $(CLEAR_CHANGE)/spares.tsv) \
	  FLOW_VTS="$(SPARE_VTS)" TXD_BUILD=$(CLEAR_BUILD) $(PNR_RUN_IN) flow/txd/clear_finish.tcl && \
	$(call gds_merge,$(CLEAR_LAYOUT),$(POWER_LEF),$(POWER_GDS))

CLEAR_STAGE_FILES = flow/txd/clear_route.tcl flow/txd/clear_moved.py flow/txd/held_wires.py flow/txd/clear_drc.tcl \
  flow/txd/clear_finish.tcl
.PHONY: clear-layout
clear-layout: clear-change
	$(call stage_in,$(CLEAR_BUILD),stage,$(FLOW_COMMON) $(PNR_TOOL_FILES) $(CLEAR_STAGE_FILES) $(CLEAR_BUILD)/apply/stamp,$(PNR_TOOL_VERSION) vts=$(SPARE_VTS) drc=$(CLEAR_DRC_MARGIN_UM),$(CLEAR_STAGE_RUN))
	@cp $(CLEAR_BUILD)/stage/stamp $(CLEAR_LAYOUT)/stamp
	@grep -a -h '^clear' $(CLEAR_BUILD)/stage/stage.log

# The change as committed beside the stage: the spares used and every connection made. The stage stops when the
# tables written from the 1.3 layout differ from the committed ones.
CLEAR_TABLES = flow/txd/clear_spares.tsv flow/txd/clear_connections.tsv
.PHONY: clear-tables
clear-tables: clear-change
	cmp $(CLEAR_CHANGE)/spares.tsv flow/txd/clear_spares.tsv && cmp $(CLEAR_CHANGE)/edits.tsv flow/txd/clear_connections.tsv \
	  || { echo "clear-tables: the committed tables are not those of this layout; copy $(CLEAR_CHANGE)/spares.tsv and edits.tsv"; exit 1; }

# MASK COMPARE
# Release 1.4 changes only the routing layers and vias that the change uses, so the 1.4 GDS may differ from the
# 1.3 GDS on these alone (every datatype of each)
CLEAR_MASK_LAYERS = M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
CLEAR_MASK_THREADS = 8
CLEAR_MASK_FAULT = $(CLEAR_BUILD)/mask_fault
mask_compare = $(PYTHON_EXE) scripts/mask_compare.py $(1) $(2) --allow $(CLEAR_MASK_LAYERS) --threads $(CLEAR_MASK_THREADS)

.PHONY: clear-mask-check clear-mask-fault
clear-mask-check: clear-layout
	$(call mask_compare,$(SPARE_LAYOUT)/final.gds,$(CLEAR_LAYOUT)/final.gds) > $(CLEAR_BUILD)/mask_compare.txt; status=$$?; \
	  cat $(CLEAR_BUILD)/mask_compare.txt; test $$status -eq 0

# One RVT cell of the 1.3 layout swapped to its LVT twin must fail the compare
clear-mask-fault:
	mkdir -p $(CLEAR_MASK_FAULT)
	$(PYTHON_EXE) scripts/vt_swap.py $(SPARE_LAYOUT)/final.gds $(CLEAR_MASK_FAULT)/final.gds
	status=0; $(call mask_compare,$(SPARE_LAYOUT)/final.gds,$(CLEAR_MASK_FAULT)/final.gds) || status=$$?; \
	test $$status -eq 1 || { echo "clear-mask-fault: expected exit 1 from the compare, got $$status"; exit 1; }

# CHECKS OF THE CLEAR LAYOUT
# The release's own targets, pointed at the stage's folders
CLEAR_HANDOFF = HANDOFF_LAYOUT=$(CLEAR_LAYOUT) HANDOFF_SYNTH=$(CLEAR_BUILD)/synth HANDOFF_OUT=$(CLEAR_BUILD) \
  HANDOFF_AFTER= SIGNOFF_RUN_OUT=$(SIGNOFF_OUT)/txd-clear GATE_ROUTE_REPORTS=$(CLEAR_ROUTE) \
  RTL_FILES="$(CLEAR_RTL_FILES)" FLOW_VTS="$(SPARE_VTS)" VT_SHARE_LIMIT=$(SPARE_SLVT_LIMIT)
CLEAR_FLOP = $(shell awk -F '\t' '$$3 ~ /^clear register/ {print $$1}' flow/txd/clear_spares.tsv 2>/dev/null)

.PHONY: clear-route-gate clear-views clear-view-compare clear-abstract-check clear-tag-loop clear-slack-compare \
  clear-vt-share clear-clock-tree clear-clock-spread clear-scan-shift clear-xcheck clear-floorplan-check clear-equiv \
  clear-check clear-ports clear-insertion
# The unused spare flops keep their clock tied low by the plan
clear-route-gate: clear-layout
	$(MAKE) --no-print-directory route-gate $(CLEAR_HANDOFF) GATE_UNCLOCKED_ALLOWED='spare_g*_flop/CLK'

clear-views clear-view-compare clear-abstract-check clear-tag-loop clear-slack-compare clear-vt-share clear-clock-spread \
  clear-clock-tree: clear-layout
	$(MAKE) --no-print-directory $(patsubst clear-%,%,$@) $(CLEAR_HANDOFF)

# The two used spare flops stand on chains, the unused ones on none, and the clk chains stay within 5% of
# each other
clear-scan-shift: clear-layout
	$(MAKE) --no-print-directory scan-shift $(CLEAR_HANDOFF) RING_RESET_VALUES="$(ECO_RING_RESET_VALUES)" \
	  SCAN_SPARE_FLOPS='spare_g*_flop' | tee $(CLEAR_BUILD)/scan_shift.log; test $${PIPESTATUS[0]} -eq 0
	@used=$$(grep -c 'SDFHx1' flow/txd/clear_spares.tsv); \
	  grep -q "^spare flops on no chain, apart: $$((92 - used))$$" $(CLEAR_BUILD)/scan_shift.log \
	  || { echo "clear-scan-shift: the unused spare flops are not the $$((92 - used)) off the chains"; exit 1; }; \
	  awk '/^chain [0-9]+: scan_in.*clock clk,/ { n = $$6; if (min == "" || n < min) min = n; if (n > max) max = n } \
	    END { printf "clear-scan-shift: %d used spare flops on chains, clk chains %d to %d flops\n", '$$used', min, max; \
	      exit (max > 1.05 * min) }' $(CLEAR_BUILD)/scan_shift.log

clear-xcheck: clear-src
	$(MAKE) --no-print-directory xcheck $(CLEAR_HANDOFF)

clear-floorplan-check: clear-layout
	-CHECK_ADDED_DEF=$(CLEAR_LAYOUT)/final.def CHECK_BASE_DEF=$(TXD_BUILD)/layout/final.def \
	  CHECK_EXCEPT="$(ECO_FLOORPLAN_ROUTED_ITEMS)" TXD_BUILD=$(TXD_BUILD) FLOW_VTS="$(SPARE_VTS)" \
	  openroad -exit scripts/check_floorplan.tcl > $(CLEAR_BUILD)/floorplan_check_placed.log 2>&1
	-CHECK_DEF=$(CLEAR_LAYOUT)/final.def CHECK_ONLY="$(ECO_FLOORPLAN_ROUTED_ITEMS)" TXD_BUILD=$(TXD_BUILD) \
	  FLOW_VTS="$(SPARE_VTS)" openroad -exit scripts/check_floorplan.tcl > $(CLEAR_BUILD)/floorplan_check_routed.log 2>&1
	$(PYTHON) scripts/pending_gate.py clear_floorplan_ $(CLEAR_BUILD)/floorplan_check_placed.log signoff/pending
	$(PYTHON) scripts/pending_gate.py clear_floorplan_ $(CLEAR_BUILD)/floorplan_check_routed.log signoff/pending

# SPARES
# The used spares are those of the committed table; the unused ones are held to the plan as in release 1.3, and
# the check must fail on a copy with one unused spare input left open
clear-check: clear-layout
	$(call spare_check,$(CLEAR_LAYOUT)/final.def) --used flow/txd/clear_spares.tsv --connections flow/txd/clear_connections.tsv > $(CLEAR_BUILD)/spare_check.txt; status=$$?; \
	  grep -v '^  reach' $(CLEAR_BUILD)/spare_check.txt; test $$status -eq 0
	@mkdir -p $(CLEAR_BUILD)/spare_check_fault
	grep -c -F '$(SPARE_FAULT_PIN)' $(CLEAR_LAYOUT)/final.def | grep -qx 1 \
	  || { echo "clear-check: $(SPARE_FAULT_PIN) is not on one net"; exit 1; }
	sed 's/ $(subst [,\[,$(SPARE_FAULT_PIN))//' $(CLEAR_LAYOUT)/final.def > $(CLEAR_BUILD)/spare_check_fault/final.def
	$(call spare_check,$(CLEAR_BUILD)/spare_check_fault/final.def) --used flow/txd/clear_spares.tsv --connections flow/txd/clear_connections.tsv \
	  > $(CLEAR_BUILD)/spare_check_fault/spare_check.txt; status=$$?; grep '^FAIL' $(CLEAR_BUILD)/spare_check_fault/spare_check.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL ties:.*spare_g00_nand/B is not tied' $(CLEAR_BUILD)/spare_check_fault/spare_check.txt; \
	  then echo "clear-check: the open input was found"; else echo "clear-check: the open input was not found"; exit 1; fi

# PORT PATHS, ONE CORNER A SESSION
clear-ports: clear-layout
	@mkdir -p $(CLEAR_BUILD)/port_reads
	$(call port_extract,$(CLEAR_LAYOUT)/final.def,$(CLEAR_BUILD)/port_reads/final.spef)
	for mode in func shift; do \
	  ( $(call port_read,$(CLEAR_LAYOUT)/final.def,$(CLEAR_BUILD)/port_reads/final.spef,SS,$$mode,$(CLEAR_BUILD)/port_reads/SS_$$mode.tsv,$(SPARE_VTS)) ) & slow=$$!; \
	  ( $(call port_read,$(CLEAR_LAYOUT)/final.def,$(CLEAR_BUILD)/port_reads/final.spef,FF,$$mode,$(CLEAR_BUILD)/port_reads/FF_$$mode.tsv,$(SPARE_VTS)) ) & fast=$$!; \
	  wait $$slow; slow=$$?; wait $$fast; test $$slow -eq 0 -a $$? -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/slack_compare.py --ports $(CLEAR_BUILD)/port_reads --signoff $(SIGNOFF_OUT)/txd-clear/timing \
	  > $(CLEAR_BUILD)/port_compare.txt; status=$$?; grep -E '^(setup|hold|slack_compare|largest)' $(CLEAR_BUILD)/port_compare.txt; \
	  test $$status -eq 0

# Clock insertion at every corner and mode within 1 ps of release 1.3's
CLEAR_INSERTION_PS = 1.0
clear-insertion: clear-clock-tree
	$(MAKE) --no-print-directory clock-tree $(SPARE_HANDOFF) > $(CLEAR_BUILD)/clock_tree_1_3.log 2>&1 \
	  || { tail -5 $(CLEAR_BUILD)/clock_tree_1_3.log; exit 1; }
	$(MAKE) --no-print-directory clock-tree $(CLEAR_HANDOFF) > $(CLEAR_BUILD)/clock_tree_1_4.log 2>&1 \
	  || { tail -5 $(CLEAR_BUILD)/clock_tree_1_4.log; exit 1; }
	$(PYTHON) scripts/insertion_compare.py --before $(CLEAR_BUILD)/clock_tree_1_3.log --after $(CLEAR_BUILD)/clock_tree_1_4.log \
	  --tolerance $(CLEAR_INSERTION_PS)

# EQUIVALENCE
# The final netlist against the synthesis of the patched RTL, register by register: the two spare flops take
# the names of the RTL's clear and acknowledge_held registers, every register whose synthesis suffix differs takes
# the synthesis's name, and the held bits and the acknowledge copy that hold the complement get an inverter at D
# and at QN (scripts/register_names.py, on a copy). The counters' clock gates are proved as enables, since the
# clear opens them at the test enable, and both syntheses' stages guide the search. Then that synthesis against
# the patched RTL; the first check again with one AND3 of the final netlist turned into an OR3, where it must
# find the difference; and the 1.3 netlist against the patched RTL's synthesis, which must differ at the held
# copy or the counters (the 1.3 netlist lacks the two new registers, so the checker may end undecided on the rest
# while it lists those points as different).
CLEAR_EQUIV_FAULT_CELL = $(ECO_EQUIV_FAULT_CELL)
CLEAR_EQUIV = EQUIV_CLOCK_GATES=as_enables EQUIV_HINTS="$(CLEAR_BUILD)/synth/stages $(ECO_BUILD)/synth/stages" \
  $(subst EQUIV_BUDGET_S=1200,EQUIV_BUDGET_S=3600,$(EQUIV_NETLISTS_RUN))
clear_names = $(PYTHON) scripts/register_names.py $(CLEAR_BUILD)/synth/txd.v $(1) $(2) \
	  --map '$(CLEAR_FLOP)=u_ring.clear$$_SDFF_PP1_' '$(CLEAR_HELD_FLOP)=u_ring.acknowledge_held$$_DFF_P_' \
	  --complement $(CLEAR_CHANGE)/complement.txt
CLEAR_HELD_FLOP = $(shell awk -F '\t' '$$3 ~ /^acknowledge one/ {print $$1}' flow/txd/clear_spares.tsv 2>/dev/null)
clear-equiv: clear-layout clear-synth
	@mkdir -p $(CLEAR_BUILD)/equiv_names
	$(call clear_names,$(CLEAR_LAYOUT)/final.v,$(CLEAR_BUILD)/equiv_names/final.v)
	$(CLEAR_EQUIV) $(CLEAR_BUILD)/synth/txd.v $(CLEAR_BUILD)/equiv_names/final.v $(CLEAR_BUILD)/equiv_netlist
	@test -d $(CLEAR_BUILD)/synth/stages || { echo "clear-equiv: no synthesis stages in $(CLEAR_BUILD)/synth"; exit 1; }
	$(EQUIV_RUN) $(CLEAR_BUILD)/synth/txd.v $(CLEAR_BUILD)/synth/stages $(CLEAR_BUILD)/equiv_rtl $(CLEAR_RTL_FILES)
	@mkdir -p $(CLEAR_BUILD)/equiv_fault/netlist
	sed 's/^\( *\)AND3x1_ASAP7_75t_\(S\?L\|R\) $(CLEAR_EQUIV_FAULT_CELL) /\1OR3x1_ASAP7_75t_\2 $(CLEAR_EQUIV_FAULT_CELL) /' \
	  $(CLEAR_BUILD)/equiv_names/final.v > $(CLEAR_BUILD)/equiv_fault/netlist/final.v
	@test $$(diff $(CLEAR_BUILD)/equiv_names/final.v $(CLEAR_BUILD)/equiv_fault/netlist/final.v | grep -c '^>') -eq 1 \
	  || { echo "clear-equiv: the fault was not planted on $(CLEAR_EQUIV_FAULT_CELL)"; exit 1; }
	$(CLEAR_EQUIV) $(CLEAR_BUILD)/synth/txd.v $(CLEAR_BUILD)/equiv_fault/netlist/final.v $(CLEAR_BUILD)/equiv_fault/run \
	  > $(CLEAR_BUILD)/equiv_fault/run.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "clear-equiv: the planted fault was found (exit 1)"; \
	  else echo "clear-equiv: the planted fault gave exit $$status, not 1"; exit 1; fi
	$(PYTHON) scripts/register_names.py $(CLEAR_BUILD)/synth/txd.v $(SPARE_LAYOUT)/final.v $(CLEAR_BUILD)/equiv_names/before.v
	$(CLEAR_EQUIV) $(CLEAR_BUILD)/synth/txd.v $(CLEAR_BUILD)/equiv_names/before.v $(CLEAR_BUILD)/equiv_before \
	  > $(CLEAR_BUILD)/equiv_before.log 2>&1; status=$$?; \
	  points=$$(grep -h 'points that differ' $(CLEAR_BUILD)/equiv_before/equiv.log | grep -o 'u_ring\.\(held\|g_counter\)[^ ,]*' | head -3); \
	  if [ $$status -eq 1 ] || { [ $$status -eq 2 ] && [ -n "$$points" ]; }; then \
	    echo "clear-equiv: the 1.3 netlist differs from the patched RTL's synthesis at $$points (exit $$status)"; \
	  else echo "clear-equiv: the 1.3 netlist against the patched RTL's synthesis gave exit $$status and no difference at the counters"; exit 1; fi

# LEAKAGE AND HOLD
# Sign-off's power check of 1.4 at SS and FF in folders of their own; hold at every endpoint, mode and corner
# against release 1.3's sign-off timing (the --release run of 1.3 in txd-spare). A miss passes only as a row of
# signoff/pending (clear_hold_*).
.PHONY: clear-corner-runs clear-leakage clear-hold-compare
clear-corner-runs: clear-layout
	@mkdir -p $(SIGNOFF_OUT)
	( $(call power_corner_run,signoff/txd_clear_corner.toml,power,SS,txd-clear-SS) ) & slow=$$!; \
	( $(call power_corner_run,signoff/txd_clear_corner.toml,power,FF,txd-clear-FF) ) & fast=$$!; \
	status=0; for job in $$slow $$fast; do wait $$job || status=1; done; \
	tail -n 1 $(SIGNOFF_OUT)/txd-clear-SS.log $(SIGNOFF_OUT)/txd-clear-FF.log; test $$status -eq 0

clear-leakage:
	$(PYTHON) scripts/leakage_split.py $(SIGNOFF_OUT)/txd-clear/power/instances.tsv \
	  --baseline $(SIGNOFF_OUT)/txd-spare/power/instances.tsv
	$(PYTHON) scripts/leakage_split.py $(SIGNOFF_OUT)/txd-clear-SS/power/instances.tsv \
	  --baseline $(SIGNOFF_OUT)/txd-spare-SS/power/instances.tsv --max-standard-uw $(SPARE_LEAKAGE_SS_UW)

clear-hold-compare:
	-$(PYTHON) scripts/hold_compare.py --before $(SIGNOFF_OUT)/txd-spare/timing --after $(SIGNOFF_OUT)/txd-clear/timing \
	  > $(CLEAR_BUILD)/hold_compare.log 2>&1
	@grep -E '^(hold|PASS|FAIL|error)' $(CLEAR_BUILD)/hold_compare.log; tail -n 1 $(CLEAR_BUILD)/hold_compare.log
	$(PYTHON) scripts/pending_gate.py clear_ $(CLEAR_BUILD)/hold_compare.log signoff/pending

# MARGINS
# Setup at least CLEAR_SETUP_PS at SS in each mode and hold at least 0 at every corner and mode, read from the
# sign-off run's timing; a miss passes only as a row of signoff/pending (clear_setup_*, clear_hold_*)
CLEAR_SETUP_PS = 10
.PHONY: clear-margins
clear-margins:
	@for mode in func shift; do \
	  for corner in SS TT FF; do \
	    table=$(SIGNOFF_OUT)/txd-clear/timing/$$mode/$$corner/sta.tsv; \
	    test -s $$table || { echo "FAIL timing_$${mode}_$$corner: no sign-off timing in $$table"; continue; }; \
	    if [ $$corner = SS ]; then \
	      awk -F '\t' -v mode=$$mode -v limit=$(CLEAR_SETUP_PS) '$$1 == "slack" && $$2 == "max" && $$3 == "setup" { \
	        ps = $$5 * 1000; if (worst == "" || ps < worst) { worst = ps; pin = $$6 } } \
	        END { if (worst == "") { print "FAIL setup_SS_" mode ": no setup slack read"; exit } \
	          printf "%s setup_SS_%s: %.1f ps at %s (at least %s)\n", (worst >= limit ? "PASS" : "FAIL"), mode, worst, pin, limit }' $$table; \
	    fi; \
	    awk -F '\t' -v mode=$$mode -v corner=$$corner '$$1 == "slack" && $$2 == "min" && $$3 == "hold" { \
	      ps = $$5 * 1000; if (worst == "" || ps < worst) { worst = ps; pin = $$6 } } \
	      END { if (worst == "") { print "FAIL hold_" corner "_" mode ": no hold slack read"; exit } \
	        printf "%s hold_%s_%s: %.2f ps at %s\n", (worst >= 0 ? "PASS" : "FAIL"), corner, mode, worst, pin }' $$table; \
	  done; \
	done > $(CLEAR_BUILD)/margins.log; echo "END margins" >> $(CLEAR_BUILD)/margins.log; cat $(CLEAR_BUILD)/margins.log
	$(PYTHON) scripts/pending_gate.py clear_ $(CLEAR_BUILD)/margins.log signoff/pending

# SIGN-OFF OF RELEASE 1.4
.PHONY: clear-signoff-run clear-signoff clear-ci
.NOTPARALLEL: clear-signoff
clear-signoff-run: clear-layout clear-views clear-synth
	$(SIGNOFF) run $(CLEAR_CONFIG) -j 4 --out $(SIGNOFF_OUT)/txd-clear

clear-signoff: clear-layout clear-tables clear-views clear-signoff-run clear-check clear-mask-check clear-mask-fault \
  clear-tag-loop clear-slack-compare clear-ports clear-view-compare clear-abstract-check clear-vt-share clear-insertion \
  clear-clock-spread clear-scan-shift clear-xcheck clear-floorplan-check clear-equiv spare-corner-runs clear-corner-runs \
  clear-leakage clear-hold-compare clear-margins
	@echo "release 1.4 sign-off command and own checks passed"

# CI: the stage needs the 1.3 database, which CI does not build
clear-ci: clear-bench-mutants

# The changed nets over the layout
.PHONY: clear-picture
clear-picture: clear-layout
	@mkdir -p $(CLEAR_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def $(CLEAR_LAYOUT)/final.def \
	  --lef $(LAYOUT_LEFS) $(POWER_LEF) --out $(CLEAR_BUILD)/pictures/txd_clear.png
