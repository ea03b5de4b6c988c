# Tools and the rules that run synthesis, layout stages and equivalence

empty :=
space := $(empty) $(empty)
comma := ,

SYNTHESIS := gatesyn
LAYOUT := laypnr
LAYOUT_PICTURE := openroad
STREAM := klayout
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
FLOORPLAN_SETTINGS := CORE_UTILIZATION CORE_WIDTH_TO_HEIGHT CORE_WIDTH CORE_HEIGHT CORE_MARGIN_X CORE_MARGIN_Y MACRO_CHANNEL MACRO_HALO PIN_PLAN \
	CHANNEL_MOUTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_PLAIN_INSTANCES
SCAN_SETTINGS := SCAN_PLAIN_INSTANCES
PDN_SETTINGS := PDN_STRAP_PITCH PDN_STRAP_OFFSET
PLACE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY SPARE_GROUPS SPARE_FLOP_EVERY SPARE_BIN_COLUMNS SPARE_BIN_ROWS
STITCH_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_CHAINS
CLOCK_TREE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER CTS_MUX_INSET CTS_TRUNK_CELL CTS_TRUNK_SPACING \
	CTS_TRUNK_LAYER CTS_LEAF_SIZE CTS_GATE_LEAF_SIZE CTS_GATE_LEAF_SPAN CTS_MAX_SKEW CTS_INSERTION_AIM CTS_BALANCE_CELL CTS_BALANCE_STEP \
	CTS_MEMORY_LEAD CTS_MEMORY_SPREAD CTS_MEMORY_DELAY_CELLS SETUP_MARGIN HOLD_MARGIN MEMORY_HOLD_MARGIN CLOCK_TREE_REPAIR
GLOBAL_ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENT_METAL2 GRT_ADJUSTMENT_METAL3 \
	GRT_ADJUSTMENT_UPPER ANTENNA_MARGIN SETUP_MARGIN HOLD_MARGIN MEMORY_HOLD_MARGIN GLOBAL_ROUTE_REPAIR
ROUTE_SETTINGS := ANTENNA_MARGIN MEMORY_HOLD_MARGIN
# The layout tool's hold repair pads only the ends that miss, so a small ECO stays small.
ECO_HOLD_OPTIONS := -hold_missed_only
ECO_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER ANTENNA_MARGIN SETUP_MARGIN HOLD_MARGIN MEMORY_HOLD_MARGIN ECO_HOLD_OPTIONS
export $(sort $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS) $(STITCH_SETTINGS) $(CLOCK_TREE_SETTINGS) \
	$(GLOBAL_ROUTE_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS))

# The values of a stage's settings, for its stamp, so that a new setting of a later stage
# leaves the earlier ones alone.
settings_words = $(foreach name,$(1),$(name)=$($(name)))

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
STITCHED_DB := $(FLOW_DIR)/6_stitch.odb
STITCHED_NETLIST := $(FLOW_DIR)/6_stitch.v
CLOCK_TREE_DB := $(FLOW_DIR)/7_clock_tree.odb
GLOBAL_ROUTE_DB := $(FLOW_DIR)/8_global_route.odb
ROUTED_DB := $(FLOW_DIR)/9_route.odb
ECO_DB := $(FLOW_DIR)/10_eco.odb
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_NETLIST := $(FLOW_DIR)/final.v
FINAL_GDS := $(FLOW_DIR)/final.gds
ROUTED_PICTURE := $(FLOW_REPORTS)/10_eco.png

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach memory,$(MEMORIES),$(SRAM_DIR)/lef/$(memory).lef)
STREAM_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach memory,$(MEMORIES),$(SRAM_DIR)/gds/$(memory).gds)
# The memories' layouts hold a few empty cells of their bit-cell kit.
STREAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

LIBERTY_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

LAYOUT_ENV := SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_REPORTS)
LAYOUT_LIBRARY_SCRIPTS := flow/read_libraries.tcl flow/scan_rules.tcl
LAYOUT_TIMING_SCRIPTS := $(LAYOUT_LIBRARY_SCRIPTS) flow/read_scenes.tcl flow/clock_report.tcl $(SDC_FILES)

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

.PHONY: synth floorplan scan pdn place stitch clock_tree global_route route eco gds equivalence-place equivalence-route FORCE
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
	$(call content_stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl $(PIN_PLAN) $(LAYOUT_LIBRARY_SCRIPTS) $(SDC_FILES),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(FLOORPLAN_SETTINGS)))

$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

# Scan flops
scan: $(SCAN_DB)

$(STAMPS)/scan.sha256: $(FLOORPLAN_DB) FORCE
	$(call content_stamp,$@,$(FLOORPLAN_DB) flow/scan_replace.tcl $(LAYOUT_LIBRARY_SCRIPTS),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(SCAN_SETTINGS)))

$(SCAN_DB): $(STAMPS)/scan.sha256
	$(call run_layout,flow/scan_replace.tcl,3_scan)

# Power grid
pdn: $(PDN_DB)

$(STAMPS)/pdn.sha256: $(SCAN_DB) FORCE
	$(call content_stamp,$@,$(SCAN_DB) flow/pdn.tcl $(LAYOUT_LIBRARY_SCRIPTS),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(PDN_SETTINGS)))

$(PDN_DB): $(STAMPS)/pdn.sha256
	$(call run_layout,flow/pdn.tcl,4_pdn)

# Placement
place: $(PLACED_DB)

$(STAMPS)/place.sha256: $(PDN_DB) FORCE
	$(call content_stamp,$@,$(PDN_DB) flow/place.tcl flow/picture.tcl $(LAYOUT_LIBRARY_SCRIPTS) $(SDC_FILES),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(PLACE_SETTINGS)))

# The layout tool draws no pictures, so the placed DEF is drawn by OpenROAD.
$(PLACED_DB): $(STAMPS)/place.sha256
	$(call run_layout,flow/place.tcl,5_place)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PLACED_PICTURE) QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_PICTURE) -exit flow/picture.tcl > $(FLOW_LOGS)/5_place_picture.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/5_place_picture.log; exit 1; }

# Scan chains, stitched by location once the registers are placed
stitch: $(STITCHED_DB)

$(STAMPS)/stitch.sha256: $(PLACED_DB) FORCE
	$(call content_stamp,$@,$(PLACED_DB) flow/scan_stitch.tcl $(LAYOUT_LIBRARY_SCRIPTS) $(SDC_FILES),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(STITCH_SETTINGS)))

$(STITCHED_DB): $(STAMPS)/stitch.sha256
	$(call run_layout,flow/scan_stitch.tcl,6_stitch)

# Clock trees and the repair of setup and hold in every mode and corner
clock_tree: $(CLOCK_TREE_DB)

$(STAMPS)/clock_tree.sha256: $(STITCHED_DB) FORCE
	$(call content_stamp,$@,$(STITCHED_DB) flow/clock_tree.tcl $(LAYOUT_TIMING_SCRIPTS),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(CLOCK_TREE_SETTINGS)))

$(CLOCK_TREE_DB): $(STAMPS)/clock_tree.sha256
	$(call run_layout,flow/clock_tree.tcl,7_clock_tree)

# Global routing and the repair on its routes
global_route: $(GLOBAL_ROUTE_DB)

$(STAMPS)/global_route.sha256: $(CLOCK_TREE_DB) FORCE
	$(call content_stamp,$@,$(CLOCK_TREE_DB) flow/global_route.tcl $(LAYOUT_TIMING_SCRIPTS),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(GLOBAL_ROUTE_SETTINGS)))

$(GLOBAL_ROUTE_DB): $(STAMPS)/global_route.sha256
	$(call run_layout,flow/global_route.tcl,8_global_route)

# Detailed routing, antennas and fill
route: $(ROUTED_DB)

$(STAMPS)/route.sha256: $(GLOBAL_ROUTE_DB) FORCE
	$(call content_stamp,$@,$(GLOBAL_ROUTE_DB) flow/detailed_route.tcl $(LAYOUT_TIMING_SCRIPTS),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(ROUTE_SETTINGS)))

$(ROUTED_DB): $(STAMPS)/route.sha256
	$(call run_layout,flow/detailed_route.tcl,9_route)

# Post-route ECO on the extracted parasitics, and the final DEF and netlist, drawn by OpenROAD.
# With nothing to repair the database passes through unchanged.
eco: $(ECO_DB)

$(STAMPS)/eco.sha256: $(ROUTED_DB) FORCE
	$(call content_stamp,$@,$(ROUTED_DB) flow/eco.tcl flow/picture.tcl $(LAYOUT_TIMING_SCRIPTS),$(LAYOUT),$(LAYOUT_ENV) $(call settings_words,$(ECO_SETTINGS)))

$(ECO_DB): $(STAMPS)/eco.sha256
	$(call run_layout,flow/eco.tcl,10_eco)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_PICTURE) -exit flow/picture.tcl > $(FLOW_LOGS)/10_eco_picture.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/10_eco_picture.log; exit 1; }

# GDS of the routed DEF with the cells' and memories' layouts
gds: $(FINAL_GDS)

$(STAMPS)/gds.sha256: $(ECO_DB) FORCE
	$(call content_stamp,$@,$(FINAL_DEF) flow/stream.py $(STREAM_LEFS) $(STREAM_CELLS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map,$(STREAM),$(STREAM_EMPTY_CELLS))

$(FINAL_GDS): $(STAMPS)/gds.sha256
	$(STREAM) -zz -r flow/stream.py -rd design=$(FINAL_DEF) -rd gds=$@ -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" -rd allow_empty='$(STREAM_EMPTY_CELLS)' \
		> $(FLOW_LOGS)/stream.log 2>&1 || { tail -20 $(FLOW_LOGS)/stream.log; exit 1; }

# Equivalence with the RTL; the tool refuses paths through links, so it runs in the real folder
# with its inputs one level below. Where the reference has values that the RTL leaves open, the
# netlist may take any of them. Words: folder, netlist, outputs that the netlist adds over the RTL.
EQUIVALENCE_CLOCKS := clk_bx3, clk_bx2, pclk, scan_clk

define equivalence_check
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SLOW)) $(addprefix -I ,$(RTL_INCLUDES)) \
		$(addprefix --remove-port ,$(3)) -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(RTL_FILES) \
		> $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }
	$(if $(3),sed $(foreach port,$(3),-e '/^ *$(port),$$/d' -e 's/^\( *\)output \(\[[0-9:]*\] \)\?$(port);/\1wire \2$(port);/') $(2),cat $(2)) > $(1)/in/net.v
	$(if $(3),! grep -qE '^ *output .*\b($(subst $(space),|,$(strip $(3))))\b' $(1)/in/net.v)
	cp -r $(SYNTH_STAGES) $(1)/in/stages
	cp $(LIBERTY_SLOW) $(1)/in/
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(addprefix in/,$(notdir $(LIBERTY_SLOW)))))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/findings.txt; \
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
	  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
endef

# Placed netlist, before the chains are stitched
equivalence-place: $(EQUIVALENCE_DIR)/place.pass

$(STAMPS)/equivalence-place.sha256: $(PLACED_DB) FORCE
	$(call content_stamp,$@,$(PLACED_NETLIST) $(RTL_FILES) $(SYNTH_STAGES)/ladder.txt $(LIBERTY_SLOW),$(EQUIVALENCE),$(RTL_INCLUDES))

$(EQUIVALENCE_DIR)/place.pass: $(STAMPS)/equivalence-place.sha256
	rm -f $@
	$(call equivalence_check,$(EQUIVALENCE_DIR)/place,$(PLACED_NETLIST),)
	touch $@

# Routed netlist, compared in functional mode with the stitched scan outputs taken off
equivalence-route: $(EQUIVALENCE_DIR)/route.pass

$(STAMPS)/equivalence-route.sha256: $(ECO_DB) FORCE
	$(call content_stamp,$@,$(FINAL_NETLIST) $(RTL_FILES) $(SYNTH_STAGES)/ladder.txt $(LIBERTY_SLOW),$(EQUIVALENCE),$(RTL_INCLUDES) scan_out)

$(EQUIVALENCE_DIR)/route.pass: $(STAMPS)/equivalence-route.sha256
	rm -f $@
	$(call equivalence_check,$(EQUIVALENCE_DIR)/route,$(FINAL_NETLIST),scan_out)
	touch $@

# Simulation for the project's own checks. scripts/check_run.py fills in {work} (a folder under
# build/checks), {files} (a list of sources, one a line) and {top}, and adds plusargs at the end.
# The simulator runs in four states with every register and memory unknown at the start;
# -nospecify leaves the kit's cell models without delay.
CHECK_THREADS ?= 4
SIMULATE = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache {work}/cache -f {files} --top {top}
export SIMULATE

# The same run with every signal of the design dumped to the VCD file {trace}, memory words included,
# and the random seed {seed} given, so that two runs of one bench draw alike.
SIMULATE_TRACE = $(SIMULATE) --seed {seed} -vcd {trace} +vcd_arrays
export SIMULATE_TRACE
