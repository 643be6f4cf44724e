# HAND-OFF VIEWS, CI GATE AND SIGN-OFF
# The checks judge the layout in HANDOFF_LAYOUT once HANDOFF_AFTER is built. Both can name a copy, with
# HANDOFF_AFTER empty, so that a finished layout is judged while the flow goes on.
HANDOFF_LAYOUT ?= $(TXD_BUILD)/layout
HANDOFF_SYNTH ?= $(TXD_BUILD)/synth
HANDOFF_AFTER ?= finish
HANDOFF_OUT ?= $(TXD_BUILD)
VIEW_DIR = $(HANDOFF_OUT)/views
VIEW_CORNERS := SS TT FF

.PHONY: view-lef views abstract-check view-compare route-gate equiv

# VIEWS
# The port budgets are read in sign-off's own timer. The layout tool takes a reference register's early arrival
# for an output's -max delay where sign-off's timer takes the late one, and it grows port delays with the period
# that a missed clock needs, so the two disagree at the ports.
TIMER_RUN = nice openroad -no_init -exit -threads 4

# view_run KIND, LOG, SETTINGS, TOOL: one session of the view script, in the layout tool unless TOOL is given
define view_run
VIEW_KIND=$(1) $(3) VIEW_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  $(or $(4),$(PNR_RUN)) flow/txd/views.tcl > $(VIEW_DIR)/$(2).log 2>&1 || { tail -20 $(VIEW_DIR)/$(2).log; exit 1; }
endef

view-lef: $(HANDOFF_AFTER)
	@mkdir -p $(VIEW_DIR)
	$(call view_run,lef,views_lef)

# The hand-off constraints are written first, from the clock arrival of each mode and corner. The timing models
# then read a copy of the functional ones without set_driving_cell, because the driver would otherwise be
# counted into every arc of the model.
views: view-lef
	cp $(HANDOFF_LAYOUT)/final.gds $(VIEW_DIR)/txd.gds
	cp $(HANDOFF_LAYOUT)/final.v $(VIEW_DIR)/txd.v
	cp $(HANDOFF_LAYOUT)/final.spef $(VIEW_DIR)/txd.spef
	for corner in $(VIEW_CORNERS); do \
	  ( $(call view_run,arrival,views_arrival_func_$$corner,VIEW_CORNER=$$corner VIEW_MODE=func,$(TIMER_RUN)) ) & func=$$!; \
	  ( $(call view_run,arrival,views_arrival_shift_$$corner,VIEW_CORNER=$$corner VIEW_MODE=shift,$(TIMER_RUN)) ) & shift=$$!; \
	  wait $$func; func=$$?; wait $$shift; test $$func -eq 0 -a $$? -eq 0 || exit 1; \
	done
	$(call view_run,sdc,views_sdc)
	sed '/^set_driving_cell/d' $(VIEW_DIR)/txd_func.sdc > $(VIEW_DIR)/txd_func_model.sdc
	@! grep -q set_driving_cell $(VIEW_DIR)/txd_func_model.sdc
	for corner in $(VIEW_CORNERS); do \
	  $(call view_run,model,views_model_$$corner,VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(VIEW_DIR))/txd_func_model.sdc); \
	done
	@for view in txd.lef txd_func.sdc txd_shift.sdc $(foreach corner,$(VIEW_CORNERS),txd_$(corner).lib); do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $$view was not written"; exit 1; }; \
	done
	@! grep -n 'source\|at_mean_arrival' $(VIEW_DIR)/txd_func.sdc $(VIEW_DIR)/txd_shift.sdc
	@ls -l $(VIEW_DIR)

# ABSTRACT CHECK
# The abstract is laid on the layout's own outline, with the notch kept free of every shape
abstract-check: view-lef
	$(PYTHON) scripts/check_abstract.py $(VIEW_DIR)/txd.lef $(HANDOFF_LAYOUT)/final.def

# VIEWS AGAINST THE ROUTED BLOCK
# Each corner times the routed block once for port timing against its model, and once a mode with the committed
# and with the hand-off constraints for the worst slack
COMPARE_DIR = $(HANDOFF_OUT)/view_compare
COMPARE_PORTS = req_valid req_key[0] req_x[0] req_ready fetch_ready fetch_valid fetch_key[0] blk_valid blk_data[0] \
  blk_ready tex_ready tex_valid tex_data[0] tex_id[0] ring_in_valid ring_in_data[0] ring_out_valid ring_out_data[0] \
  scan_en scan_in[0] scan_out[0] scan_in[16] scan_out[16]

# compare_run KIND, CORNER, NAME, SETTINGS, TOOL: one session of the comparison script
define compare_run
COMPARE_KIND=$(1) COMPARE_CORNER=$(2) COMPARE_OUT=$(abspath $(COMPARE_DIR))/$(3).txt $(4) \
	  COMPARE_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) $(or $(5),$(PNR_RUN)) scripts/compare_views.tcl > $(COMPARE_DIR)/$(3).log 2>&1 \
	  || { tail -20 $(COMPARE_DIR)/$(3).log; exit 1; }
endef

# Port timing is the layout tool's, from which the models were written. The worst slacks are sign-off's timer's.
view-compare: views
	@mkdir -p $(COMPARE_DIR)
	rm -f $(COMPARE_DIR)/*.txt
	for corner in $(VIEW_CORNERS); do \
	  $(call compare_run,ports,$$corner,ports_$$corner,COMPARE_SDC=$(abspath $(VIEW_DIR))/txd_func_model.sdc \
	    COMPARE_PORTS="$(COMPARE_PORTS)"); \
	  for mode in func shift; do \
	    ( $(call compare_run,slack,$$corner,slack_original_$${mode}_$$corner,COMPARE_SET=original \
	      COMPARE_SDC=$(CURDIR)/constraints/txd_$$mode.sdc,$(TIMER_RUN)) ) & original=$$!; \
	    ( $(call compare_run,slack,$$corner,slack_handoff_$${mode}_$$corner,COMPARE_SET=handoff \
	      COMPARE_SDC=$(abspath $(VIEW_DIR))/txd_$$mode.sdc,$(TIMER_RUN)) ) & handoff=$$!; \
	    wait $$original; original=$$?; wait $$handoff; test $$original -eq 0 -a $$? -eq 0 || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/compare_views.py --figures $(COMPARE_DIR) --views $(VIEW_DIR) --corners $(VIEW_CORNERS) \
	  --ports $(COMPARE_PORTS) | tee $(COMPARE_DIR)/compare.txt; test $${PIPESTATUS[0]} -eq 0

# CI GATE ON THE ROUTED LAYOUT
GATE_DIR = $(HANDOFF_OUT)/gate
GATE_ROUTE_REPORTS ?= $(TXD_BUILD)/eco/reports
route-gate: $(HANDOFF_AFTER)
	@mkdir -p $(GATE_DIR)
	rm -f $(GATE_DIR)/gate.txt
	GATE_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) GATE_OUT=$(abspath $(GATE_DIR)) \
	  $(PNR_RUN) flow/txd/gate_reports.tcl > $(GATE_DIR)/gate_reports.log 2>&1 || { tail -20 $(GATE_DIR)/gate_reports.log; exit 1; }
	$(PYTHON) scripts/route_gate.py --figures $(GATE_DIR)/gate.txt --log $(GATE_DIR)/gate_reports.log \
	  --route-reports $(GATE_ROUTE_REPORTS) --layout-reports $(HANDOFF_LAYOUT)/reports --pending signoff/pending

# EQUIVALENCE OF THE FINISHED NETLIST
equiv: $(HANDOFF_AFTER)
	@test -d $(HANDOFF_SYNTH)/stages || { echo "equiv: no synthesis stages in $(HANDOFF_SYNTH)"; exit 1; }
	$(EQUIV_RUN) $(HANDOFF_LAYOUT)/final.v $(HANDOFF_SYNTH)/stages $(HANDOFF_OUT)/equiv $(RTL_FILES)

# OWN CHECKS
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

vt-share: $(HANDOFF_AFTER)
	$(PYTHON) scripts/vt_share.py $(HANDOFF_LAYOUT)/final.def $(foreach lef,$(PLATFORM_LEFS),--lef $(lef))

# Each corner reads the one extraction, since the platform has a single set of RC rules
clock-tree: $(HANDOFF_AFTER)
	CLOCK_TREE_DESIGN=$(HANDOFF_LAYOUT)/final.odb CLOCK_TREE_LOG_DIR=$(HANDOFF_OUT)/clock_tree \
	  CLOCK_TREE_SDC_func=constraints/txd_func.sdc CLOCK_TREE_SDC_shift=constraints/txd_shift.sdc \
	  CLOCK_TREE_SPEF_SS=$(HANDOFF_LAYOUT)/final.spef CLOCK_TREE_SPEF_TT=$(HANDOFF_LAYOUT)/final.spef \
	  CLOCK_TREE_SPEF_FF=$(HANDOFF_LAYOUT)/final.spef \
	  $(CLOCK_TREE_RUN) scripts/clock_tree.tcl

# The tag loop on the signed-off layout, at SS with the sign-off run's own extraction
tag-loop: $(HANDOFF_AFTER)
	TAG_LOOP_DESIGN=$(HANDOFF_LAYOUT)/final.odb TAG_LOOP_SPEF=$(SIGNOFF_RUN_OUT)/parasitics/SS.spef \
	  TAG_LOOP_SDC=constraints/txd_func.sdc TAG_LOOP_CORNER=SS $(CLOCK_TREE_RUN) scripts/tag_loop.tcl \
	  > $(HANDOFF_OUT)/tag_loop.log 2>&1; status=$$?; grep -E '^(tag loop|error)' $(HANDOFF_OUT)/tag_loop.log; \
	  tail -n 1 $(HANDOFF_OUT)/tag_loop.log; test $$status -eq 0

# The flow's timing of the layout against the sign-off run's, endpoint by endpoint at SS and FF
slack-compare: $(HANDOFF_AFTER)
	$(PYTHON) scripts/slack_compare.py --flow $(HANDOFF_LAYOUT)/reports/endpoint_slacks.tsv \
	  --signoff $(SIGNOFF_RUN_OUT)/timing > $(HANDOFF_OUT)/slack_compare.txt; status=$$?; \
	  grep -E '^(setup|hold|slack_compare)' $(HANDOFF_OUT)/slack_compare.txt; test $$status -eq 0

scan-shift: $(HANDOFF_AFTER)
	$(PYTHON) scripts/scan_shift.py $(HANDOFF_LAYOUT)/final.v --out $(HANDOFF_OUT)/scan_shift \
	  --simulator '$(SCAN_SIM)' --model tb/models/fakeram7_256x32.sv --set rst_n=1 --set ring_rst_n=1

# Passes only when the simulator ends well and the last line it prints is PASS
XCHECK_LIST = $(HANDOFF_OUT)/xcheck_sim/files.f
xcheck:
	@mkdir -p $(dir $(XCHECK_LIST))
	printf '%s\n' $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) tests/xcheck_tb.sv > $(XCHECK_LIST)
	$(XCHECK_SIM) $(XCHECK_LIST) --top xcheck_tb > $(dir $(XCHECK_LIST))xcheck.log 2>&1; status=$$?; \
	  tail -5 $(dir $(XCHECK_LIST))xcheck.log; \
	  test $$status -eq 0 && test "$$(tail -n 1 $(dir $(XCHECK_LIST))xcheck.log)" = PASS

# SIGN-OFF
# The command judges the layout first and the own checks follow it, one after another. The command exits 1
# on a failure that signoff/pending does not list, so make -k is needed to see every own check as well.
.PHONY: signoff-run
.NOTPARALLEL: signoff
SIGNOFF_RUN_OUT = $(SIGNOFF_OUT)/txd

signoff-run: finish views
	$(SIGNOFF) run $(CONFIG) -j 4 --out $(SIGNOFF_RUN_OUT)

signoff: finish views signoff-run tag-loop slack-compare abstract-check vt-share clock-tree scan-shift xcheck floorplan-check equiv
	@echo "sign-off command and own checks passed"
