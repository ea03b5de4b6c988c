# Tools and the rules that run synthesis, layout stages and equivalence

empty :=
space := $(empty) $(empty)
comma := ,

SYNTHESIS := gatesyn
LAYOUT := laypnr
LAYOUT_PICTURE := openroad
EQUIVALENCE := eqcheck
SHA256 := sha256sum

TOP := tsf_slice
DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_LOGS := $(FLOW_DIR)/logs
STAMPS := $(FLOW_DIR)/stamps
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence

SYNTH_SDC ?= constraints/$(TOP)_func_fast.sdc
FLOW_SDC ?= constraints/$(TOP)_func_fast.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

include flow/settings.mk
export CORE_UTILIZATION CORE_WIDTH_TO_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MACRO_CHANNEL MACRO_HALO
export CHANNEL_MOUTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_PLAIN_INSTANCES PLACE_DENSITY

design_list = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1))
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
FLOORPLAN_DB := $(FLOW_DIR)/2_floorplan.odb
SCAN_DB := $(FLOW_DIR)/3_scan.odb
PDN_DB := $(FLOW_DIR)/4_pdn.odb
PLACED_DB := $(FLOW_DIR)/5_place.odb
PLACED_DEF := $(FLOW_DIR)/5_place.def
PLACED_NETLIST := $(FLOW_DIR)/5_place.v
PLACED_PICTURE := $(FLOW_REPORTS)/5_place.png

LIBERTY_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

LAYOUT_ENV := SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_REPORTS)
LAYOUT_LIBRARY_SCRIPTS := flow/read_libraries.tcl flow/scan_rules.tcl

# A stamp holds the sha256 of a step's inputs, the tool's version and the words that the step
# is run with, and is rewritten only when these change, so a step reruns on new content and
# never on a new file date alone.
define content_stamp
	@mkdir -p $(dir $(1))
	@$(SHA256) $(2) tools/tools.mk > $(1).new
	@$(3) --version 2>&1 | head -1 >> $(1).new
	@echo '$(4)' >> $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define run_layout
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	$(LAYOUT_ENV) $(LAYOUT) -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan scan pdn place eqcheck-place FORCE
FORCE:

# Synthesis
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth.sha256: FORCE
	$(call content_stamp,$@,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(LIBERTY_SLOW),$(SYNTHESIS),$(SYNTH_SDC))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_STAGES)
	$(SYNTHESIS) tools/synth.tcl $(DESIGN_JSON) $(SYNTH_DIR) $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }

# Floorplan
floorplan: $(FLOORPLAN_DB)

$(STAMPS)/floorplan.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl flow/settings.mk $(LAYOUT_LIBRARY_SCRIPTS) $(SDC_FILES),$(LAYOUT),$(LAYOUT_ENV))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

# Scan flops
scan: $(SCAN_DB)

$(STAMPS)/scan.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$@,$(FLOORPLAN_DB) flow/scan_replace.tcl flow/settings.mk $(LAYOUT_LIBRARY_SCRIPTS),$(LAYOUT),$(LAYOUT_ENV))

$(SCAN_DB): $(STAMPS)/scan.sha256
	$(call run_layout,flow/scan_replace.tcl,3_scan)

# Power grid
pdn: $(PDN_DB)

$(STAMPS)/pdn.sha256: $(SCAN_DB) FORCE
	$(call content_stamp,$@,$(SCAN_DB) flow/pdn.tcl $(LAYOUT_LIBRARY_SCRIPTS),$(LAYOUT),$(LAYOUT_ENV))

$(PDN_DB): $(STAMPS)/pdn.sha256
	$(call run_layout,flow/pdn.tcl,4_pdn)

# Placement
place: $(PLACED_DB)

$(STAMPS)/place.sha256: $(PDN_DB) FORCE
	$(call content_stamp,$@,$(PDN_DB) flow/place.tcl flow/picture.tcl flow/settings.mk $(LAYOUT_LIBRARY_SCRIPTS) $(SDC_FILES),$(LAYOUT),$(LAYOUT_ENV))

# The layout tool draws no pictures, so the placed DEF is drawn by OpenROAD.
$(PLACED_DB): $(STAMPS)/place.sha256
	$(call run_layout,flow/place.tcl,5_place)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PLACED_PICTURE) QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_PICTURE) -exit flow/picture.tcl > $(FLOW_LOGS)/5_place_picture.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_place_picture.log; exit 1; }

# Equivalence of the placed netlist with the RTL; the tool refuses paths through links, so it
# runs in the real folder with its inputs one level below. Where the reference has values that
# the RTL leaves open, the netlist may take any of them.
EQUIVALENCE_CLOCKS := clk_bx3, clk_bx2, pclk, scan_clk

eqcheck-place: $(EQUIVALENCE_DIR)/place.pass

$(STAMPS)/eqcheck-place.sha256: $(PLACED_DB) FORCE
	$(call content_stamp,$@,$(PLACED_NETLIST) $(RTL_FILES) $(SYNTH_STAGES)/ladder.txt $(LIBERTY_SLOW),$(EQUIVALENCE),$(RTL_INCLUDES))

$(EQUIVALENCE_DIR)/place.pass: $(STAMPS)/eqcheck-place.sha256
	rm -rf $(EQUIVALENCE_DIR) $@
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SLOW)) $(addprefix -I ,$(RTL_INCLUDES)) \
		-o $(EQUIVALENCE_DIR)/in/ref.v --findings $(EQUIVALENCE_DIR)/in/findings.txt $(RTL_FILES) \
		> $(FLOW_LOGS)/eqcheck_reference.log 2>&1 || { tail -20 $(FLOW_LOGS)/eqcheck_reference.log; exit 1; }
	cp $(PLACED_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQUIVALENCE_DIR)/in/stages
	cp $(LIBERTY_SLOW) $(EQUIVALENCE_DIR)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(addprefix in/,$(notdir $(LIBERTY_SLOW)))))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/findings.txt; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIVALENCE_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 \
		|| { tail -20 run.log; exit 1; }
	touch $@
