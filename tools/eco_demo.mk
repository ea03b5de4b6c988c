# Trial of the post-route ECO stage: the stitched design is routed again in a folder of its own with
# the repairs of the clock tree and global route stages turned off, so that the ECO has misses to mend.
ECO_DEMO_DIR ?= build/eco-demo
ECO_DEMO_CLOCK_TREE ?= flow/clock_tree.tcl
ECO_DEMO_REPORTS := $(ECO_DEMO_DIR)/reports
ECO_DEMO_LOGS := $(ECO_DEMO_DIR)/logs
ECO_DEMO_ENV := SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(FLOW_SDC) RESULTS_DIR=$(ECO_DEMO_DIR) REPORTS_DIR=$(ECO_DEMO_REPORTS)

# Words: script, log name, settings that differ from the flow's
define run_demo_stage
	$(ECO_DEMO_ENV) $(3) $(LAYOUT) -exit $(1) > $(ECO_DEMO_LOGS)/$(2).log 2>&1 || { tail -20 $(ECO_DEMO_LOGS)/$(2).log; exit 1; }
endef

.PHONY: eco-demo
eco-demo: $(STITCHED_DB)
	rm -rf $(ECO_DEMO_DIR)
	mkdir -p $(ECO_DEMO_REPORTS) $(ECO_DEMO_LOGS)
	cp $(STITCHED_DB) $(ECO_DEMO_DIR)/6_stitch.odb
	$(call run_demo_stage,$(ECO_DEMO_CLOCK_TREE),7_clock_tree,CLOCK_TREE_REPAIR=0)
	$(call run_demo_stage,flow/global_route.tcl,8_global_route,GLOBAL_ROUTE_REPAIR=0)
	$(call run_demo_stage,flow/detailed_route.tcl,9_route,)
	$(call run_demo_stage,flow/eco.tcl,10_eco,)
	cat $(ECO_DEMO_REPORTS)/eco.summary.rpt
