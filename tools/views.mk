# Hand-off views that the layout tool writes from the routed database: the LEF abstract, and a
# Liberty timing model for each mode at each corner, each in a session of its own.
VIEW_DIR := build/views
VIEW_MODES := func_fast func_slow scan_shift
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_LEF := $(VIEW_DIR)/$(TOP).lef
VIEW_LIBERTY := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))

# The parasitics of each corner, as sign-off extracts them
VIEW_SPEF_DIR ?= build/signoff/parasitics/parasitics
VIEW_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEW_SPEF_DIR)/$(corner).spef)

$(VIEW_LEF): $(ROUTED_DB) flow/abstract.tcl
	@mkdir -p $(VIEW_DIR) $(FLOW_LOGS)
	RESULTS_DIR=$(FLOW_DIR) VIEW_LEF=$@ $(LAYOUT) -exit flow/abstract.tcl > $(FLOW_LOGS)/view_lef.log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/view_lef.log; exit 1; }

define timing_view_rule
$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib: $(ROUTED_DB) $(VIEW_SPEF_DIR)/$(2).spef flow/timing_view.tcl $(SDC_FILES)
	@mkdir -p $(VIEW_DIR) $(FLOW_LOGS)
	RESULTS_DIR=$(FLOW_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_DIR)/$(2).spef \
		VIEW_REPORT=$(VIEW_DIR)/$(TOP)_$(1)_$(2).paths.rpt VIEW_LIBERTY=$$@.new \
		$(LAYOUT) -exit flow/timing_view.tcl > $(FLOW_LOGS)/view_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(FLOW_LOGS)/view_$(1)_$(2).log; exit 1; }
	grep -q 'cell *( *"\?$(TOP)"\? *)' $$@.new || { echo "$$@: no cell $(TOP) in the timing model"; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view_rule,$(mode),$(corner)))))
