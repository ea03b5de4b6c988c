# Hand-off views that the layout tool writes from the routed database: the LEF abstract, and a
# Liberty timing model and an SDC for each mode at each corner, each in a session of its own.
VIEW_DIR ?= build/views
# The database, its results folder and the log folder of the views
VIEW_DB ?= $(ECO_DB)
VIEW_RESULTS ?= $(FLOW_DIR)
VIEW_LOGS ?= $(FLOW_LOGS)
VIEW_MODES := func_fast func_slow scan_shift
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_LEF := $(VIEW_DIR)/$(TOP).lef
VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))

# The parasitics of each corner, as sign-off extracts them
VIEW_SPEF_DIR ?= build/signoff/parasitics/parasitics
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef)

$(VIEW_LEF): $(VIEW_DB) flow/abstract.tcl
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	RESULTS_DIR=$(VIEW_RESULTS) VIEW_LEF=$@ $(LAYOUT) -exit flow/abstract.tcl > $(VIEW_LOGS)/view_lef.log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/view_lef.log; exit 1; }

# The layout tool's model comes first; its output tables index only a few loads of the driving
# cells' own tables, so each output is then timed at the grid of VIEW_TABLE_SLEWS and
# VIEW_TABLE_LOADS (flow/settings.mk) and scripts/output_tables.py writes those figures into the view.
VIEW_WORK ?= build/views-work
VIEW_TABLE_THREADS ?= 4

define timing_view_rule
$(VIEW_WORK)/$(TOP)_$(1)_$(2).raw.lib: $(VIEW_DB) $(VIEW_SPEF_DIR)/$(2).spef flow/timing_view.tcl flow/read_corner.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_WORK) $(VIEW_DIR) $(VIEW_LOGS)
	RESULTS_DIR=$(VIEW_RESULTS) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_DIR)/$(2).spef \
		VIEW_REPORT=$(VIEW_DIR)/$(TOP)_$(1)_$(2).paths.rpt VIEW_LIBERTY=$$@.new \
		$(LAYOUT) -exit flow/timing_view.tcl > $(VIEW_LOGS)/view_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/view_$(1)_$(2).log; exit 1; }
	grep -q 'cell *( *"\?$(TOP)"\? *)' $$@.new || { echo "$$@: no cell $(TOP) in the timing model"; exit 1; }
	mv $$@.new $$@

$(VIEW_WORK)/$(TOP)_$(1)_$(2).outputs.csv: $(VIEW_DB) $(VIEW_SPEF_DIR)/$(2).spef flow/output_tables.tcl flow/port_paths.tcl \
		flow/read_corner.tcl flow/settings.mk $(SDC_FILES)
	@mkdir -p $(VIEW_WORK) $(VIEW_LOGS)
	RESULTS_DIR=$(VIEW_RESULTS) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_DIR)/$(2).spef \
		TABLE_SLEWS="$(VIEW_TABLE_SLEWS)" TABLE_LOADS="$(VIEW_TABLE_LOADS)" THREADS=$(VIEW_TABLE_THREADS) \
		OUTPUT_TABLES=$$@ $(LAYOUT) -exit flow/output_tables.tcl > $(VIEW_LOGS)/view_$(1)_$(2)_outputs.log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/view_$(1)_$(2)_outputs.log; exit 1; }

$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(VIEW_WORK)/$(TOP)_$(1)_$(2).raw.lib $(VIEW_WORK)/$(TOP)_$(1)_$(2).outputs.csv scripts/output_tables.py
	$(PYTHON) scripts/output_tables.py $$(word 1,$$^) $$(word 2,$$^) -o $$@.new
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view_rule,$(mode),$(corner)))))

# Hand-off SDC of each mode at each corner, written from the working SDC as the layout tool resolves
# it on the routed layout. The reference registers of the port budgets differ between corners, so
# each corner has its own file.
SDC_HELPER := $(wildcard /opt/signoff/sdc.tcl)
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_THREADS ?= 4

define handoff_sdc_rule
$(VIEW_DIR)/$(TOP)_$(1)_$(2).sdc: $(VIEW_DB) $(VIEW_SPEF_DIR)/$(2).spef flow/handoff_sdc.tcl flow/read_corner.tcl $(SDC_FILES) $(SDC_HELPER)
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	RESULTS_DIR=$(VIEW_RESULTS) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(VIEW_SPEF_DIR)/$(2).spef \
		HANDOFF_SDC=$$@.new THREADS=$(HANDOFF_THREADS) \
		$(LAYOUT) -exit flow/handoff_sdc.tcl > $(VIEW_LOGS)/view_$(1)_$(2)_sdc.log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/view_$(1)_$(2)_sdc.log; exit 1; }
	grep -q '^set_propagated_clock' $$@.new || { echo "$$@: no propagated clocks in the hand-off SDC"; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

views: $(VIEW_SDC)

# Port-path slacks with the hand-off SDCs against the working ones, each mode at each corner.
# HANDOFF_SDC_EDIT="MODE CORNER SED" times one hand-off SDC as a sed script changes it.
HANDOFF_SDC_EDIT ?=
HANDOFF_CHECK_DIR ?= build/checks/handoff-sdc
.PHONY: check-handoff-sdc
check-handoff-sdc: $(VIEW_SDC)
	LAYOUT="$(LAYOUT)" $(PYTHON) scripts/check_handoff_sdc.py --views $(VIEW_DIR) --results $(VIEW_RESULTS) \
		--spef-dir $(VIEW_SPEF_DIR) --threads $(HANDOFF_THREADS) \
		--work $(HANDOFF_CHECK_DIR) $(if $(HANDOFF_SDC_EDIT),--edit $(HANDOFF_SDC_EDIT))
