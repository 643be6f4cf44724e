# LAYOUT FLOW
# Each stage restarts from the database of the stage before and is redone only when the content of its
# inputs changes: the stamp in its folder holds the sha256 of the inputs and of the tool's version.
TXD_BUILD ?= $(CURDIR)/build/txd
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell sed -n '/"files"/,/\]/{p;/\]/q}' design.json | grep -o '"[^"]*\.s\?v"' | tr -d '"')
FLOW_COMMON := design.json flow/txd/config.tcl flow/txd/setup.tcl $(wildcard flow/lib/*.tcl) constraints/txd_func.sdc \
  constraints/txd_shift.sdc

# stage_in BUILD, FOLDER, INPUTS, VERSION, COMMAND
define stage_in
	@mkdir -p $(1)/$(2)
	@inputs=$$( (echo "$(4)"; sha256sum $(3)) | sha256sum | cut -c1-64); \
	if [ -f $(1)/$(2)/stamp ] && [ "$$(cat $(1)/$(2)/stamp)" = "$$inputs" ]; then \
	  echo "$(2): inputs unchanged"; \
	else \
	  rm -f $(1)/$(2)/stamp; \
	  echo "$(2): log in $(1)/$(2)/$(2).log"; \
	  ( $(5) ) > $(1)/$(2)/$(2).log 2>&1 || { tail -20 $(1)/$(2)/$(2).log; exit 1; }; \
	  echo "$$inputs" > $(1)/$(2)/stamp; \
	fi
endef

# stage_run FOLDER, INPUTS, VERSION, COMMAND
stage_run = $(call stage_in,$(TXD_BUILD),$(1),$(2),$(3),$(4))

.PHONY: synth floorplan place cts route eco finish floorplan-check outline-check outline-fault picture

synth:
	$(call stage_run,synth,$(RTL_FILES) design.json constraints/txd_func.sdc $(SYNTH_TOOL_FILES),$(SYNTH_TOOL_VERSION),$(SYNTH_RUN))
	@cat $(TXD_BUILD)/synth/counts.txt

floorplan: synth
	$(call stage_run,floorplan,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/floorplan.tcl flow/txd/pdn.tcl flow/txd/scan.tcl \
	  $(TXD_BUILD)/synth/txd.v $(TXD_BUILD)/synth/counts.txt,$(PNR_TOOL_VERSION),$(PNR_RUN) flow/txd/floorplan.tcl)

place: floorplan
	$(call stage_run,place,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/place.tcl flow/txd/scan.tcl \
	  $(TXD_BUILD)/floorplan/txd.odb,$(PNR_TOOL_VERSION),$(PNR_RUN) flow/txd/place.tcl)
	@cat $(TXD_BUILD)/place/reports/summary.txt

cts: place
	$(call stage_run,cts,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/clock.tcl \
	  $(TXD_BUILD)/place/txd.odb,$(PNR_TOOL_VERSION),$(PNR_RUN) flow/txd/clock.tcl)
	@cat $(TXD_BUILD)/cts/reports/summary.txt

route: cts
	$(call stage_run,route,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/route.tcl \
	  $(TXD_BUILD)/cts/txd.odb,$(PNR_TOOL_VERSION),$(PNR_RUN) flow/txd/route.tcl)
	@cat $(TXD_BUILD)/route/reports/summary.txt

# The last violations are repaired on the routed database, in rounds of incremental routing
eco: route
	$(call stage_run,eco,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/eco.tcl \
	  $(TXD_BUILD)/route/txd.odb,$(PNR_TOOL_VERSION),$(PNR_RUN) flow/txd/eco.tcl)
	@cat $(TXD_BUILD)/eco/reports/summary.txt

# The GDS merge is the platform's KLayout script, on a run-time technology file whose LEFs the DEF's folder finds
LAYOUT_DIR = $(TXD_BUILD)/layout
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
# gds_merge FOLDER[, LEFS, GDS]: final.def of FOLDER into final.gds, with the cells of more flavours if given
gds_merge = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(LAYOUT_LEFS) $(2) --reference-dir $(1) && \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=txd -rd in_def=$(1)/final.def \
	  -rd in_files="$(strip $(GDS_CELLS) $(3))" -rd seal_file="" -rd out_file=$(1)/final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py
GDS_MERGE = $(call gds_merge,$(LAYOUT_DIR))

finish: eco
	$(call stage_run,layout,$(FLOW_COMMON) $(PNR_TOOL_FILES) flow/txd/finish.tcl \
	  $(TXD_BUILD)/eco/txd.odb,$(PNR_TOOL_VERSION),$(PNR_RUN) flow/txd/finish.tcl && $(GDS_MERGE))
	@cat $(TXD_BUILD)/layout/reports/summary.txt

# Floorplan and scan targets, held on the placed DEF
floorplan-check: place
	TXD_BUILD=$(TXD_BUILD) openroad -exit scripts/check_floorplan.tcl

# The routed DEF against the frozen outline, notch and pin sides of flow/txd/config.tcl
OUTLINE_ITEMS = outline notch pins
outline-check: finish
	CHECK_DEF=$(TXD_BUILD)/layout/final.def CHECK_ONLY="$(OUTLINE_ITEMS)" TXD_BUILD=$(TXD_BUILD) \
	  openroad -exit scripts/check_floorplan.tcl > $(TXD_BUILD)/layout/outline_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|END)' $(TXD_BUILD)/layout/outline_check.log; test $$status -eq 0

# The same check on a copy of the routed DEF whose outline is one site wider, where it must fail on the outline
outline-fault: finish
	@mkdir -p $(TXD_BUILD)/outline_fault
	$(PYTHON) scripts/widen_outline.py $(TXD_BUILD)/layout/final.def $(TXD_BUILD)/outline_fault/final.def
	-CHECK_DEF=$(TXD_BUILD)/outline_fault/final.def CHECK_ONLY="$(OUTLINE_ITEMS)" TXD_BUILD=$(TXD_BUILD) \
	  openroad -exit scripts/check_floorplan.tcl > $(TXD_BUILD)/outline_fault/outline_check.log 2>&1
	grep -E '^(PASS|FAIL|END)' $(TXD_BUILD)/outline_fault/outline_check.log
	grep -q '^FAIL outline:' $(TXD_BUILD)/outline_fault/outline_check.log
	grep -q '^END check_floorplan: [1-9]' $(TXD_BUILD)/outline_fault/outline_check.log
	@echo "outline fault found"

picture: finish
	@mkdir -p $(TXD_BUILD)/pictures
	PICTURE_DEF=$(TXD_BUILD)/layout/final.def PICTURE_REGIONS=$(TXD_BUILD)/floorplan/regions.txt \
	  PICTURE_PNG=$(TXD_BUILD)/pictures/txd_layout.png QT_QPA_PLATFORM=offscreen openroad -exit flow/txd/picture.tcl
	PICTURE_DEF=$(TXD_BUILD)/eco/txd.def PICTURE_REGIONS=$(TXD_BUILD)/floorplan/regions.txt \
	  PICTURE_PNG=$(TXD_BUILD)/pictures/txd_routed.png PICTURE_DENSITY_PNG=$(TXD_BUILD)/pictures/txd_density.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit flow/txd/picture.tcl
