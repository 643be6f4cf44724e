SPARE_BUILD ?= $(CURDIR)/build/spare
SPARE_LAYOUT = $(SPARE_BUILD)/layout
SPARE_CONFIG := signoff/txd_spare.toml
SPARE_VTS = L SL R
SPARE_PORTS = $(SPARE_BUILD)/ports

# The plan's figures (doc/plan.rst, Spare cells), held by scripts/spare_check.py
SPARE_GROUPS = 92
SPARE_REACH_UM = 24
SPARE_SPREAD_UM = 12
SPARE_FLOP_SPREAD_UM = 32
SPARE_TIE_FANOUT = 12
SPARE_CORE_MARGIN_UM = 1.08

# port_extract DEF, SPEF: the layout extracted as sign-off extracts it, for the port reads
port_extract = PORT_DEF=$(1) PORT_SPEF_OUT=$(2) FLOW_VTS="$(SPARE_VTS)" $(TIMER_RUN) flow/txd/port_extract.tcl \
	> $(basename $(2)).log 2>&1 || { tail -5 $(basename $(2)).log; exit 1; }
# port_read DEF, SPEF, CORNER, MODE, OUT, FLAVOURS: one session of one corner on a layout's port paths. It runs in
# sign-off's timer, because the layout tool takes a reference register's early arrival for an output's delay
# where sign-off takes the late one.
port_read = PORT_DEF=$(1) PORT_SPEF=$(2) PORT_CORNER=$(3) PORT_MODE=$(4) PORT_OUT=$(5) FLOW_VTS="$(6)" \
	$(TIMER_RUN) flow/txd/port_timing.tcl > $(basename $(5)).log 2>&1 || { tail -5 $(basename $(5)).log; exit 1; }

# The stage runs in four steps: the spares placed (flow/txd/spare_cells.tcl); every released wire held as special
# wiring while the tie nets alone are routed in a session of their own (flow/txd/held_wires.py,
# flow/txd/spare_route.tcl) and spliced back; and the input hold of release 1.1 restored on the spliced layout
# (flow/txd/spare_finish.tcl), which reads the input hold paths of 1.1 and of the start at FF in each mode.
SPARE_ROUTE = $(SPARE_BUILD)/route
# A spare stands only where the released wires, each widened by one site (54 nm) on both sides, leave Metal1 free
# and take at most this many of a row's six Metal2 tracks (doc/plan.rst, Spare cells)
SPARE_M2_BLOCKED = 3
# The router's pin access decides the last few sites: a spare that it finds no way into, or whose pin via lands
# on a held wire, is placed again elsewhere. The router's rule check then runs within SPARE_DRC_MARGIN_UM of each
# group's tie nets: a violation or a touching shape within SPARE_NEAR_UM (two rows) of a spare is laid to that
# spare's pin access, and the spare is placed again; one further away becomes a routing blockage for the next
# routing. At most this many routings in all.
SPARE_ATTEMPTS = 8
SPARE_NEAR_UM = 0.54
SPARE_DRC_MARGIN_UM = 1.0
SPARE_WIRE_MARGIN = 54
# The Metal2 tracks, by offset in a row of orientation N, that the scan flop's own shapes take
SPARE_FLOP_TRACKS = 45,81,117,153,189
SPARE_TIE_NETS = 'spare_*'
# The tie nets and the spares keep clear of every clock wire by the reach of sign-off's coupling: the platform's
# extraction rules couple two wires at spacings below 0.108 um on Metal1, 0.18 um on Metal2 and 0.144 um on
# Metal3, so a clock wire counts that much less the minimum spacing (18 nm) wider on those layers. Above Metal3,
# where no tie wire runs, one track pitch.
SPARE_CLOCK_CLEARANCE = M1=90,M2=162,M3=126,M4=48,M5=48,M6=64,M7=64
# The last hold step: the endpoints that sign-off's hold comparison of the layout before it against release 1.1
# lists (SPARE_HOLD_TARGETS, written by make spare-hold-targets from that layout, whose DEF it names) are given
# their hold back by Vt swaps on cells already on their paths (flow/txd/spare_hold.tcl). The layout before the
# step stays in SPARE_UNMENDED.
SPARE_HOLD_TARGETS = flow/txd/spare_hold_targets.tsv
SPARE_UNMENDED = $(SPARE_BUILD)/unmended
# The clock nets that no tie wire may come near on any layer, within SPARE_SHADOW_MARGIN: beyond the coupling
# reach of the rules' tables, since a new nearest neighbour changes a wire's fringe to ground as well
SPARE_SHADOW_NETS = flow/txd/spare_shadow_nets.txt
SPARE_SHADOW_MARGIN = 400
SPARE_STAGE_RUN = rm -rf $(SPARE_BUILD)/start $(SPARE_PORTS) $(SPARE_ROUTE) $(SPARE_BUILD)/routed && \
	mkdir -p $(SPARE_BUILD)/start $(SPARE_PORTS) $(SPARE_ROUTE)/reports $(SPARE_BUILD)/routed && \
	cp $(POWER_LAYOUT)/final.odb $(SPARE_BUILD)/start/txd.odb && cp $(POWER_LAYOUT)/final.spef $(SPARE_BUILD)/start/txd.spef && \
	{ ( $(call port_extract,$(ECO_LAYOUT)/final.def,$(SPARE_PORTS)/before.spef) ) & before=$$!; \
	  ( $(call port_extract,$(POWER_LAYOUT)/final.def,$(SPARE_PORTS)/start.spef) ) & start=$$!; \
	  wait $$before; before=$$?; wait $$start; test $$before -eq 0 -a $$? -eq 0; } && \
	for mode in func shift; do \
	  ( $(call port_read,$(ECO_LAYOUT)/final.def,$(SPARE_PORTS)/before.spef,FF,$$mode,$(SPARE_PORTS)/before_FF_$$mode.tsv,L SL) ) & before=$$!; \
	  ( $(call port_read,$(POWER_LAYOUT)/final.def,$(SPARE_PORTS)/start.spef,FF,$$mode,$(SPARE_PORTS)/start_FF_$$mode.tsv,$(SPARE_VTS)) ) & start=$$!; \
	  wait $$before; before=$$?; wait $$start; test $$before -eq 0 -a $$? -eq 0 || exit 1; \
	done && \
	$(PYTHON) flow/txd/route_room.py --def $(POWER_LAYOUT)/final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --m2-blocked $(SPARE_M2_BLOCKED) --margin $(SPARE_WIRE_MARGIN) --clock-clearance $(SPARE_CLOCK_CLEARANCE) \
	  --output $(SPARE_BUILD)/start/room.tsv && \
	$(PYTHON) flow/txd/route_room.py --def $(POWER_LAYOUT)/final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --mask-n $(SPARE_FLOP_TRACKS) --margin $(SPARE_WIRE_MARGIN) --clock-clearance $(SPARE_CLOCK_CLEARANCE) \
	  --output $(SPARE_BUILD)/start/room_strict.tsv && \
	rm -f $(SPARE_ROUTE)/keepouts.tsv && touch $(SPARE_ROUTE)/keepouts.tsv && place=1 && \
	for attempt in $$(seq 1 $(SPARE_ATTEMPTS)); do \
	  if [ $$place -eq 1 ]; then \
	    FLOW_VTS="$(SPARE_VTS)" TXD_BUILD=$(SPARE_BUILD) $(PNR_RUN_IN) flow/txd/spare_cells.tcl || exit 1; \
	    : > $(SPARE_ROUTE)/keepouts.tsv; \
	  fi; \
	  $(PYTHON) flow/txd/held_wires.py hold --input $(SPARE_BUILD)/spare/txd.def --output $(SPARE_ROUTE)/scratch.def \
	    --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --route $(SPARE_TIE_NETS) \
	    --clock-clearance $(SPARE_CLOCK_CLEARANCE) --shadow-nets $(SPARE_SHADOW_NETS) --shadow-margin $(SPARE_SHADOW_MARGIN) \
	    --keepouts $(SPARE_ROUTE)/keepouts.tsv || exit 1; \
	  rm -f $(SPARE_ROUTE)/touching.tsv $(SPARE_ROUTE)/drc.tsv; place=1; \
	  if SPARE_SCRATCH=$(SPARE_ROUTE)/scratch.def SPARE_ROUTED=$(SPARE_ROUTE)/scratch_routed.def \
	    SPARE_REPORTS=$(SPARE_ROUTE)/reports FLOW_VTS="$(SPARE_VTS)" $(PNR_RUN_IN) flow/txd/spare_route.tcl \
	    > $(SPARE_ROUTE)/spare_route.log 2>&1; then \
	    if $(PYTHON) flow/txd/held_wires.py splice --input $(SPARE_BUILD)/spare/txd.def \
	      --routed $(SPARE_ROUTE)/scratch_routed.def --output $(SPARE_ROUTE)/routed.def --route $(SPARE_TIE_NETS) \
	      --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --touching $(SPARE_ROUTE)/touching.tsv; then \
	      DEF_IN=$(SPARE_ROUTE)/routed.def SPARE_DRC_OUT=$(SPARE_ROUTE)/drc.tsv SPARE_DRC_MARGIN=$(SPARE_DRC_MARGIN_UM) \
	        FLOW_VTS="$(SPARE_VTS)" $(PNR_RUN_IN) flow/txd/spare_drc.tcl > $(SPARE_ROUTE)/spare_drc.log 2>&1 \
	        || { tail -5 $(SPARE_ROUTE)/spare_drc.log; exit 1; }; \
	      grep '^spare drc' $(SPARE_ROUTE)/spare_drc.log; \
	      if [ ! -s $(SPARE_ROUTE)/drc.tsv ]; then echo "spare: tie nets routed clean in attempt $$attempt"; break; fi; \
	      place=0; \
	    fi; \
	  fi; \
	  cp $(SPARE_ROUTE)/spare_route.log $(SPARE_ROUTE)/spare_route_$$attempt.log; \
	  test $$attempt -lt $(SPARE_ATTEMPTS) || { echo "spare: no clean routing after $$attempt attempts"; exit 1; }; \
	  if [ $$place -eq 0 ]; then \
	    cp $(SPARE_ROUTE)/drc.tsv $(SPARE_ROUTE)/drc_$$attempt.tsv; \
	    awk -F '\t' -v OFS='\t' '{ split($$6, nets, ","); tie = nets[1]; other = nets[2]; \
	      if (nets[2] ~ /^spare_/) { tie = nets[2]; other = nets[1] } \
	      print int(($$2 + $$4) / 2), int(($$3 + $$5) / 2), tie, other, $$1 }' \
	      $(SPARE_ROUTE)/drc.tsv > $(SPARE_ROUTE)/touching.tsv; \
	    place=1; \
	  fi; \
	  if [ $$place -eq 1 ] && [ -s $(SPARE_ROUTE)/touching.tsv ]; then \
	    cp $(SPARE_ROUTE)/touching.tsv $(SPARE_ROUTE)/touching_$$attempt.tsv; \
	    lines=$$(wc -l < $(SPARE_BUILD)/start/room.tsv); \
	    $(PYTHON) flow/txd/route_room.py --touching $(SPARE_ROUTE)/touching.tsv --def $(SPARE_BUILD)/spare/txd.def \
	      --cell-lef $(POWER_LEF) --output $(SPARE_BUILD)/start/room.tsv --keepouts $(SPARE_ROUTE)/keepouts.tsv \
	      --near $(SPARE_NEAR_UM) || exit 1; \
	    test $$(wc -l < $(SPARE_BUILD)/start/room.tsv) -gt $$lines || place=0; \
	  else \
	    $(PYTHON) flow/txd/route_room.py --unreached $(SPARE_ROUTE)/spare_route.log --def $(SPARE_BUILD)/spare/txd.def \
	      --cell-lef $(POWER_LEF) --output $(SPARE_BUILD)/start/room.tsv || exit 1; \
	  fi; \
	done && \
	DEF_IN=$(SPARE_ROUTE)/routed.def DB_OUT=$(SPARE_BUILD)/routed/txd.odb FLOW_VTS="$(SPARE_VTS)" \
	  $(PNR_RUN_IN) flow/txd/def_to_db.tcl > $(SPARE_BUILD)/routed/def_to_db.log 2>&1 && \
	FLOW_VTS="$(SPARE_VTS)" TXD_BUILD=$(SPARE_BUILD) $(PNR_RUN_IN) flow/txd/spare_finish.tcl && \
	rm -rf $(SPARE_UNMENDED) && mv $(SPARE_LAYOUT) $(SPARE_UNMENDED) && \
	$(call gds_merge,$(SPARE_UNMENDED),$(POWER_LEF),$(POWER_GDS))

# The hold step, a stage of its own on the layout before it: the list must have been read from that layout
SPARE_HOLD_RUN = rm -rf $(SPARE_BUILD)/hold_in $(SPARE_LAYOUT) && mkdir -p $(SPARE_BUILD)/hold_in && \
	cp $(SPARE_UNMENDED)/final.odb $(SPARE_BUILD)/hold_in/txd.odb && \
	read=$$(sed -n '1s/.*final DEF sha256 \([0-9a-f]\{16\}\).*/\1/p' $(SPARE_HOLD_TARGETS)) && \
	this=$$(sha256sum $(SPARE_UNMENDED)/final.def | cut -c1-16) && \
	{ [ "$$read" = "$$this" ] || { echo "spare hold: $(SPARE_HOLD_TARGETS) was read from the layout $$read..., not from this one ($$this...); make spare-hold-targets writes it"; exit 1; }; } && \
	SPARE_HOLD_TARGETS=$(abspath $(SPARE_HOLD_TARGETS)) SPARE_HOLD_OUT=layout FLOW_VTS="$(SPARE_VTS)" \
	  TXD_BUILD=$(SPARE_BUILD) $(PNR_RUN_IN) flow/txd/spare_hold.tcl && \
	$(call gds_merge,$(SPARE_LAYOUT),$(POWER_LEF),$(POWER_GDS))

# The stage's settings count among its inputs, with its files
SPARE_STAGE_SETTINGS = vts=$(SPARE_VTS) m2=$(SPARE_M2_BLOCKED) attempts=$(SPARE_ATTEMPTS) drc=$(SPARE_DRC_MARGIN_UM) \
  near=$(SPARE_NEAR_UM) margin=$(SPARE_WIRE_MARGIN) flop=$(SPARE_FLOP_TRACKS) ties=$(SPARE_TIE_NETS) \
  clock=$(SPARE_CLOCK_CLEARANCE) shadow=$(SPARE_SHADOW_MARGIN)
SPARE_STAGE_FILES = flow/txd/spare_cells.tcl flow/txd/spare_drc.tcl flow/txd/held_wires.py flow/txd/route_room.py flow/txd/spare_route.tcl flow/txd/def_to_db.tcl \
  flow/txd/spare_finish.tcl flow/txd/port_timing.tcl flow/txd/port_extract.tcl $(SPARE_SHADOW_NETS)

.PHONY: spare-layout spare-unmended spare-hold-targets
spare-unmended: power-layout
	$(call stage_in,$(SPARE_BUILD),stage,$(FLOW_COMMON) $(PNR_TOOL_FILES) $(SPARE_STAGE_FILES) \
	  $(ECO_LAYOUT)/final.def $(POWER_LAYOUT)/final.def,$(PNR_TOOL_VERSION) $(SPARE_STAGE_SETTINGS),$(SPARE_STAGE_RUN))
	@cp $(SPARE_BUILD)/stage/stamp $(SPARE_UNMENDED)/stamp
	@cat $(SPARE_BUILD)/finish/reports/summary.txt
	@grep -h '^\(spare\|held_wires\)' $(SPARE_BUILD)/stage/stage.log

spare-layout: spare-unmended
	$(call stage_in,$(SPARE_BUILD),hold,$(FLOW_COMMON) $(PNR_TOOL_FILES) $(SPARE_BUILD)/stage/stamp flow/txd/spare_hold.tcl \
	  $(SPARE_HOLD_TARGETS),$(PNR_TOOL_VERSION) vts=$(SPARE_VTS),$(SPARE_HOLD_RUN))
	@cp $(SPARE_BUILD)/hold/stamp $(SPARE_LAYOUT)/stamp
	@grep -h '^spare hold' $(SPARE_BUILD)/hold/hold.log

# HOLD TARGETS
# The list that the stage's last step reads: sign-off's --only slack of the layout before that step
# ($(SPARE_UNMENDED)), compared with release 1.1 endpoint by endpoint (scripts/hold_targets.py). The list names
# that layout's DEF, and the stage stops if it is run on another.
spare-hold-targets: spare-unmended
	@mkdir -p $(SIGNOFF_OUT)
	@test -f $(SIGNOFF_OUT)/txd-eco-timing/timing/func/FF/sta.tsv || { echo "no sign-off timing of release 1.1: make power-corner-runs"; exit 1; }
	$(SIGNOFF) run $(SPARE_CONFIG) --only slack -j 4 -D layout=$(SPARE_UNMENDED) --out $(SIGNOFF_OUT)/txd-spare-unmended \
	  > $(SIGNOFF_OUT)/txd-spare-unmended.log 2>&1 || { tail -5 $(SIGNOFF_OUT)/txd-spare-unmended.log; exit 1; }
	$(PYTHON) scripts/hold_targets.py --before $(SIGNOFF_OUT)/txd-eco-timing/timing \
	  --after $(SIGNOFF_OUT)/txd-spare-unmended/timing --output $(SPARE_HOLD_TARGETS) \
	  --label "sign-off's --only slack of release 1.1 and of release 1.3 before its hold step (final DEF sha256 $$(sha256sum $(SPARE_UNMENDED)/final.def | cut -c1-16)...)"

# CHECKS OF THE SPARE LAYOUT
# The release's own targets, pointed at the stage's folders
SPARE_HANDOFF = HANDOFF_LAYOUT=$(SPARE_LAYOUT) HANDOFF_SYNTH=$(ECO_BUILD)/synth HANDOFF_OUT=$(SPARE_BUILD) \
  HANDOFF_AFTER= SIGNOFF_RUN_OUT=$(SIGNOFF_OUT)/txd-spare GATE_ROUTE_REPORTS=$(SPARE_ROUTE) \
  RTL_FILES="$(ECO_RTL_FILES)" FLOW_VTS="$(SPARE_VTS)" VT_SHARE_LIMIT=$(SPARE_SLVT_LIMIT)
# The specification's limit of 28% SLVT, spares counted as cells
SPARE_SLVT_LIMIT = 28

.PHONY: spare-route-gate spare-views spare-view-compare spare-abstract-check spare-tag-loop spare-slack-compare \
  spare-vt-share spare-clock-tree spare-clock-spread spare-scan-shift spare-xcheck spare-floorplan-check spare-equiv \
  spare-check spare-ports spare-insertion spare-ci
# The router's report is its rule check round each group on the spliced layout (route/drc.rpt): the scratch
# session's own report counts the held wires' clashes among themselves. The spare flops' clock pins, tied low by
# the plan, are the only unclocked pins allowed.
spare-route-gate: spare-layout
	$(MAKE) --no-print-directory route-gate $(SPARE_HANDOFF) GATE_UNCLOCKED_ALLOWED='spare_g*_flop/CLK'

spare-views spare-view-compare spare-abstract-check spare-tag-loop spare-slack-compare spare-vt-share spare-clock-spread \
  spare-clock-tree: spare-layout
	$(MAKE) --no-print-directory $(patsubst spare-%,%,$@) $(SPARE_HANDOFF)

spare-scan-shift: spare-layout
	$(MAKE) --no-print-directory scan-shift $(SPARE_HANDOFF) RING_RESET_VALUES="$(ECO_RING_RESET_VALUES)" \
	  SCAN_SPARE_FLOPS='spare_g*_flop'

spare-xcheck: eco-src
	$(MAKE) --no-print-directory xcheck $(SPARE_HANDOFF)

# No released cell moves: the placed and routed items are judged as the ECO's are
spare-floorplan-check: spare-layout
	-CHECK_ADDED_DEF=$(SPARE_LAYOUT)/final.def CHECK_BASE_DEF=$(TXD_BUILD)/layout/final.def \
	  CHECK_EXCEPT="$(ECO_FLOORPLAN_ROUTED_ITEMS)" TXD_BUILD=$(TXD_BUILD) FLOW_VTS="$(SPARE_VTS)" \
	  openroad -exit scripts/check_floorplan.tcl > $(SPARE_BUILD)/floorplan_check_placed.log 2>&1
	-CHECK_DEF=$(SPARE_LAYOUT)/final.def CHECK_ONLY="$(ECO_FLOORPLAN_ROUTED_ITEMS)" TXD_BUILD=$(TXD_BUILD) \
	  FLOW_VTS="$(SPARE_VTS)" openroad -exit scripts/check_floorplan.tcl > $(SPARE_BUILD)/floorplan_check_routed.log 2>&1
	$(PYTHON) scripts/pending_gate.py spare_floorplan_ $(SPARE_BUILD)/floorplan_check_placed.log signoff/pending
	$(PYTHON) scripts/pending_gate.py spare_floorplan_ $(SPARE_BUILD)/floorplan_check_routed.log signoff/pending

# THE SPARE PLAN
# The final DEF held to the plan, and once on a copy with one spare input left open, where it must fail
spare_check = $(PYTHON) scripts/spare_check.py --def $(1) --lef $(PLATFORM_LEFS) --groups $(SPARE_GROUPS) \
	  --reach $(SPARE_REACH_UM) --spread $(SPARE_SPREAD_UM) --flop-spread $(SPARE_FLOP_SPREAD_UM) --tie-fanout $(SPARE_TIE_FANOUT) --core-margin $(SPARE_CORE_MARGIN_UM)
SPARE_FAULT_PIN = ( spare_g00_nand B )
spare-check: spare-layout
	$(call spare_check,$(SPARE_LAYOUT)/final.def) > $(SPARE_BUILD)/spare_check.txt; status=$$?; \
	  grep -v '^  reach' $(SPARE_BUILD)/spare_check.txt; test $$status -eq 0
	@mkdir -p $(SPARE_BUILD)/spare_check_fault
	grep -c -F '$(SPARE_FAULT_PIN)' $(SPARE_LAYOUT)/final.def | grep -qx 1 \
	  || { echo "spare-check: $(SPARE_FAULT_PIN) is not on one net"; exit 1; }
	sed 's/ $(subst [,\[,$(SPARE_FAULT_PIN))//' $(SPARE_LAYOUT)/final.def > $(SPARE_BUILD)/spare_check_fault/final.def
	$(call spare_check,$(SPARE_BUILD)/spare_check_fault/final.def) > $(SPARE_BUILD)/spare_check_fault/spare_check.txt; \
	  status=$$?; grep '^FAIL' $(SPARE_BUILD)/spare_check_fault/spare_check.txt; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL ties:.*spare_g00_nand/B is not tied' $(SPARE_BUILD)/spare_check_fault/spare_check.txt; \
	  then echo "spare-check: the open input was found"; else echo "spare-check: the open input was not found"; exit 1; fi

# PORT PATHS, ONE CORNER A SESSION
# Setup at SS and hold at FF in each mode, read as the stage reads them (sign-off's timer, one corner a session,
# the layout extracted as sign-off extracts it), against the sign-off run's timing
spare-ports: spare-layout
	@mkdir -p $(SPARE_BUILD)/port_reads
	$(call port_extract,$(SPARE_LAYOUT)/final.def,$(SPARE_BUILD)/port_reads/final.spef)
	for mode in func shift; do \
	  ( $(call port_read,$(SPARE_LAYOUT)/final.def,$(SPARE_BUILD)/port_reads/final.spef,SS,$$mode,$(SPARE_BUILD)/port_reads/SS_$$mode.tsv,$(SPARE_VTS)) ) & slow=$$!; \
	  ( $(call port_read,$(SPARE_LAYOUT)/final.def,$(SPARE_BUILD)/port_reads/final.spef,FF,$$mode,$(SPARE_BUILD)/port_reads/FF_$$mode.tsv,$(SPARE_VTS)) ) & fast=$$!; \
	  wait $$slow; slow=$$?; wait $$fast; test $$slow -eq 0 -a $$? -eq 0 || exit 1; \
	done
	$(PYTHON) scripts/slack_compare.py --ports $(SPARE_BUILD)/port_reads --signoff $(SIGNOFF_OUT)/txd-spare/timing \
	  > $(SPARE_BUILD)/port_compare.txt; status=$$?; grep -E '^(setup|hold|slack_compare|largest)' $(SPARE_BUILD)/port_compare.txt; \
	  test $$status -eq 0

# Clock insertion at every corner and mode within 1 ps of release 1.2's
SPARE_INSERTION_PS = 1.0
spare-insertion: spare-clock-tree
	$(MAKE) --no-print-directory clock-tree $(POWER_HANDOFF) > $(SPARE_BUILD)/clock_tree_1_2.log 2>&1 \
	  || { tail -5 $(SPARE_BUILD)/clock_tree_1_2.log; exit 1; }
	$(MAKE) --no-print-directory clock-tree $(SPARE_HANDOFF) > $(SPARE_BUILD)/clock_tree_1_3.log 2>&1 \
	  || { tail -5 $(SPARE_BUILD)/clock_tree_1_3.log; exit 1; }
	$(PYTHON) scripts/insertion_compare.py --before $(SPARE_BUILD)/clock_tree_1_2.log --after $(SPARE_BUILD)/clock_tree_1_3.log \
	  --tolerance $(SPARE_INSERTION_PS)

# EQUIVALENCE
# The final netlist against the synthesis of the patched RTL, that synthesis against the patched RTL, and the
# first check again on the final netlist with one AND3 turned into an OR3, where it must find the difference
spare-equiv: spare-layout eco-synth
	$(EQUIV_NETLISTS_RUN) $(ECO_BUILD)/synth/txd.v $(SPARE_LAYOUT)/final.v $(SPARE_BUILD)/equiv_netlist
	@test -d $(ECO_BUILD)/synth/stages || { echo "spare-equiv: no synthesis stages in $(ECO_BUILD)/synth"; exit 1; }
	$(EQUIV_RUN) $(ECO_BUILD)/synth/txd.v $(ECO_BUILD)/synth/stages $(SPARE_BUILD)/equiv_rtl $(ECO_RTL_FILES)
	@mkdir -p $(SPARE_BUILD)/equiv_fault/netlist
	sed 's/^\( *\)AND3x1_ASAP7_75t_\(S\?L\|R\) $(ECO_EQUIV_FAULT_CELL) /\1OR3x1_ASAP7_75t_\2 $(ECO_EQUIV_FAULT_CELL) /' \
	  $(SPARE_LAYOUT)/final.v > $(SPARE_BUILD)/equiv_fault/netlist/final.v
	@test $$(diff $(SPARE_LAYOUT)/final.v $(SPARE_BUILD)/equiv_fault/netlist/final.v | grep -c '^>') -eq 1 \
	  || { echo "spare-equiv: the fault was not planted on $(ECO_EQUIV_FAULT_CELL)"; exit 1; }
	$(EQUIV_NETLISTS_RUN) $(ECO_BUILD)/synth/txd.v $(SPARE_BUILD)/equiv_fault/netlist/final.v $(SPARE_BUILD)/equiv_fault/run \
	  > $(SPARE_BUILD)/equiv_fault/run.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "spare-equiv: the planted fault was found (exit 1)"; \
	  else echo "spare-equiv: the planted fault gave exit $$status, not 1"; exit 1; fi

# LEAKAGE AND HOLD
# Sign-off's power check of 1.3 at SS and FF, and of 1.2 at TT, in folders of their own. The standard cells' leakage at SS, banks
# apart, stays within 1,309 uW (release 1.2's 1,296.2 uW plus 1%), and hold at every endpoint, mode and corner
# is compared with release 1.1's; a miss passes only as a row of signoff/pending (spare_hold_*).
SPARE_LEAKAGE_SS_UW = 1309
.PHONY: spare-corner-runs spare-leakage spare-hold-compare
spare-corner-runs: spare-layout
	@mkdir -p $(SIGNOFF_OUT)
	( $(call power_corner_run,signoff/txd_spare_corner.toml,power,SS,txd-spare-SS) ) & slow=$$!; \
	( $(call power_corner_run,signoff/txd_spare_corner.toml,power,FF,txd-spare-FF) ) & fast=$$!; \
	( $(call power_corner_run,signoff/txd_power_corner.toml,power,TT,txd-power-TT) ) & typical=$$!; \
	status=0; for job in $$slow $$fast $$typical; do wait $$job || status=1; done; \
	tail -n 1 $(SIGNOFF_OUT)/txd-spare-SS.log $(SIGNOFF_OUT)/txd-spare-FF.log $(SIGNOFF_OUT)/txd-power-TT.log; test $$status -eq 0

spare-leakage:
	$(PYTHON) scripts/leakage_split.py $(SIGNOFF_OUT)/txd-spare/power/instances.tsv \
	  --baseline $(SIGNOFF_OUT)/txd-power-TT/power/instances.tsv
	$(PYTHON) scripts/leakage_split.py $(SIGNOFF_OUT)/txd-spare-SS/power/instances.tsv \
	  --baseline $(SIGNOFF_OUT)/txd-power-SS/power/instances.tsv --max-standard-uw $(SPARE_LEAKAGE_SS_UW)

spare-hold-compare:
	-$(PYTHON) scripts/hold_compare.py --before $(SIGNOFF_OUT)/txd-eco-timing/timing --after $(SIGNOFF_OUT)/txd-spare/timing \
	  > $(SPARE_BUILD)/hold_compare.log 2>&1
	@grep -E '^(hold|PASS|FAIL|error)' $(SPARE_BUILD)/hold_compare.log; tail -n 1 $(SPARE_BUILD)/hold_compare.log
	$(PYTHON) scripts/pending_gate.py spare_ $(SPARE_BUILD)/hold_compare.log signoff/pending

# SIGN-OFF OF RELEASE 1.3
.NOTPARALLEL: spare-signoff
spare-signoff-run: spare-layout spare-views
	$(SIGNOFF) run $(SPARE_CONFIG) -j 4 --out $(SIGNOFF_OUT)/txd-spare

spare-signoff: spare-layout spare-views spare-signoff-run spare-check spare-tag-loop spare-slack-compare spare-ports \
  spare-view-compare spare-abstract-check spare-vt-share spare-insertion spare-clock-spread spare-scan-shift spare-xcheck \
  spare-floorplan-check spare-equiv power-corner-runs spare-corner-runs spare-leakage spare-hold-compare
	@echo "release 1.3 sign-off command and own checks passed"

# CI: the stage needs the 1.2 database, which CI does not build
spare-ci: spare-route-gate

# The spare groups over the layout
.PHONY: spare-picture
spare-picture: spare-layout
	@mkdir -p $(SPARE_BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_picture.py --def $(SPARE_LAYOUT)/final.def \
	  --lef $(LAYOUT_LEFS) $(POWER_LEF) --out $(SPARE_BUILD)/pictures/txd_spares.png

# ALL RELEASES
# Release 1.0 (1.0.1), then the ECO of release 1.1 on its layout, the recovery of release 1.2 on that, the
# spare cells of release 1.3 on the recovered layout, and the counter clear of release 1.4 wired from the spares
.PHONY: signoff-all
.NOTPARALLEL: signoff-all
signoff-all: signoff eco-signoff power-signoff spare-signoff clear-signoff
	@echo "all releases: sign-off command and own checks passed"
