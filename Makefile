# Sitkan-TSF slice: tests, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/tsf_slice.toml

include tools/tools.mk

.DEFAULT_GOAL := help
.PHONY: help ci model-test vectors function early check-floorplan signoff views

help:
	@echo "make ci              landing checks (model, bench and mutants, flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make model-test      tests of the reference model"
	@echo "make vectors         regenerate tests/cases/*.vec from the reference model"
	@echo "make function        sign-off of lock, design, bench, coverage and mutants"
	@echo "make synth floorplan scan pdn place    layout stages, each saved under build/flow"
	@echo "make equivalence-place placed netlist against the RTL"
	@echo "make early           sign-off's early check of the placed and stitched design"
	@echo "make check-floorplan floorplan and scan targets of the placed design"
	@echo "make views           hand-off views built so far (GDS, netlist, DEF, SDC, SPEF)"
	@echo "make checks          own checks: assertions mode-switch reset-x scan-shift clock-tree utilization unpadded-path"

ci:
	$(PYTHON) scripts/run_ci.py

# Reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model

vectors:
	PYTHONPATH=model $(PYTHON) model/gen_cases.py

# Sign-off groups
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# The placed design with its scan chains stitched, so that the scan ports' bounds match paths
early: $(STITCHED_DB)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/6_stitch.def -j $(THREADS) --out build/signoff/early

# Whole sign-off from a clean checkout: layout to GDS, the command, then every own check on the final
# layout. Both halves run even when the first fails, and the target fails if either did.
signoff: $(FINAL_GDS) $(EQUIVALENCE_DIR)/route.pass
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) -k checks SWITCH_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) \
		CLOCK_TREE_STAGE=$(ROUTED_DB) CLOCK_TREE_DEF=$(FINAL_DEF) \
		CLOCK_TREE_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef || status=1; \
	exit $$status

# Hand-off views that the flow gives so far; LEF and a Liberty view per mode are still to come
views: $(FINAL_GDS)
	mkdir -p build/views
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DEF) constraints/*.sdc build/views/
	if [ -d build/signoff/full/parasitics ]; then cp build/signoff/full/parasitics/*.spef build/views/; fi

# Own checks
check-floorplan: $(PLACED_DB)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk $(PLACED_DEF)

# Netlists and layouts that the own checks read; move each to the final stage once it exists
SWITCH_NETLIST ?= $(SYNTH_NETLIST)
RESET_NETLIST ?= $(SYNTH_NETLIST)
SCAN_STAGE ?= $(STITCHED_DB)
SCAN_NETLIST ?= $(STITCHED_NETLIST)
CLOCK_TREE_STAGE ?= $(FLOW_DIR)/7_clock_tree.odb
CLOCK_TREE_DEF ?= $(FLOW_DIR)/7_clock_tree.def
CLOCK_TREE_SPEF ?=
ASSERTIONS_REPLACE ?=

OWN_CHECKS := assertions mode-switch reset-x scan-shift clock-tree utilization unpadded-path
.PHONY: checks $(OWN_CHECKS)

checks: $(OWN_CHECKS)

assertions:
	$(PYTHON) scripts/check_assertions.py $(if $(ASSERTIONS_REPLACE),--replace $(ASSERTIONS_REPLACE))

mode-switch: $(SWITCH_NETLIST)
	$(PYTHON) scripts/check_mode_switch.py $(SWITCH_NETLIST)

reset-x: $(RESET_NETLIST)
	$(PYTHON) scripts/check_reset_x.py --netlist $(RESET_NETLIST)

scan-shift: $(SCAN_STAGE)
	$(PYTHON) scripts/check_scan_shift.py $(SCAN_NETLIST)

clock-tree: $(CLOCK_TREE_STAGE)
	$(PYTHON) scripts/check_clock_tree.py $(CLOCK_TREE_DEF) --threads $(CHECK_THREADS) $(if $(CLOCK_TREE_SPEF),--spef $(CLOCK_TREE_SPEF))

utilization: $(PLACED_DB)
	$(PYTHON) scripts/check_utilization.py $(PLACED_DEF)

unpadded-path:
	$(PYTHON) scripts/check_unpadded_path.py
