# Sitkan-TSF slice: tests, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff
# --record writes the run's figures to runs/signoff.csv, after a change that moves them
SIGNOFF_FLAGS ?=
CONFIG := signoff/tsf_slice.toml

include tools/tools.mk
include tools/views.mk
include tools/models.mk
include tools/equivalence.mk
include tools/eco_demo.mk
include tools/mutant_proofs.mk

.DEFAULT_GOAL := help
.PHONY: help ci model-test vectors function early check-floorplan signoff views power-sources power-breakdown

help:
	@echo "make ci              landing checks (model, bench and mutants, flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make model-test      tests of the reference model"
	@echo "make vectors         regenerate tests/cases/*.vec from the reference model"
	@echo "make function        sign-off of lock, design, bench, coverage and mutants"
	@echo "make mutant-proofs   mutants 1, 23 and 11 proved on their own units, and a control that must differ"
	@echo "make synth floorplan scan pdn place    layout stages, each saved under build/flow"
	@echo "make equivalence-place placed netlist against the RTL"
	@echo "make equivalence-route-place  routed netlist against the placed one, chaining to the RTL"
	@echo "make eco             post-route ECO stage (make eco-demo shows it on a routed layout with misses)"
	@echo "make early           sign-off's early check of the placed and stitched design"
	@echo "make check-floorplan floorplan and scan targets of the placed design"
	@echo "make views           hand-off views (GDS, LEF, Liberty and SDC for each mode and corner, netlist, DEF, SPEF)"
	@echo "make check-handoff-sdc  port-path slacks with the hand-off SDCs against the working ones"
	@echo "make check-models    each Liberty model against the flat timing of the routed layout"
	@echo "make check-models-clock-slews  the same at clock slews between the points of the models' tables"
	@echo "make reset-budgets   rst_n and presetn budgets at the pins, from the port timing of make check-models"
	@echo "make footprint       the LEF's SIZE and PIN sections and the memories' places against the 2.0 footprint, pin order against 1.2's"
	@echo "make power-sources   supply feed points of the IR drop check, from the routed DEF"
	@echo "make power-breakdown the sign-off's power check, then its figure by class, unit and register group"
	@echo "make checks          own checks: assertions register-trace mode-switch reset-x scan-shift clock-tree utilization unpadded-path"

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

# Whole sign-off from a clean checkout: the layout to GDS, equivalence of the routed netlist, the command,
# then every own check on the final layout and on the hand-off views made from it. Each part runs even when
# one before it fails, and the target fails if any did.
signoff: $(FINAL_GDS)
	status=0; \
	$(MAKE) equivalence-route-place || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) -k checks SWITCH_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) \
		CLOCK_TREE_STAGE=$(ECO_DB) CLOCK_TREE_DEF=$(FINAL_DEF) \
		CLOCK_TREE_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) -k check-handoff-sdc check-models VIEW_SPEF_DIR=build/signoff/full/parasitics || status=1; \
	$(MAKE) check-models-clock-slews VIEW_SPEF_DIR=build/signoff/full/parasitics || status=1; \
	$(MAKE) footprint || status=1; \
	exit $$status

# Hand-off views: GDS, LEF, a Liberty model for each mode and corner, netlist, DEF, SPEF and SDC.
# The SPEF and the timing models use the parasitics that sign-off extracts.
ifeq ($(VIEW_DB),$(ECO_DB))
$(VIEW_SPEF) &: $(FINAL_GDS)
	$(SIGNOFF) run $(CONFIG) --only parasitics -j $(THREADS) --out $(patsubst %/,%,$(dir $(VIEW_SPEF_DIR)))
	test -s $(word 1,$(VIEW_SPEF)) && test -s $(word 2,$(VIEW_SPEF))
endif

views: $(FINAL_GDS) $(VIEW_LEF) $(VIEW_LIBERTY)
	cp $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DEF) $(VIEW_DIR)/
	cp $(VIEW_SPEF) $(VIEW_DIR)/

# Supply feed points for the IR drop check, where the chip's straps are expected to join ours
power-sources: $(FINAL_GDS)
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) signoff/tsf_slice.sources.toml

# Power by class, unit and register group, from the sign-off's own power check on the final layout
POWER_RUN := build/signoff/power
power-breakdown: $(FINAL_GDS)
	$(SIGNOFF) run $(CONFIG) --only power -j $(THREADS) --out $(POWER_RUN)
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) $(FINAL_NETLIST) > build/power_breakdown.md
	cat build/power_breakdown.md

# Footprint against release 2.0's: the LEF's SIZE and PIN sections and the memories' places, and the
# order and layers of the pins along each edge against release 1.2's
# Budgets of rst_n and presetn at the pins, from the func_fast port timing at the slow corner
.PHONY: reset-budgets
reset-budgets:
	$(PYTHON) scripts/reset_budgets.py $(MODEL_CHECK_DIR)/$(TOP)_func_fast_slow_1p08V_125C.csv

.PHONY: footprint
footprint: $(VIEW_LEF) $(FINAL_GDS)
	$(PYTHON) scripts/check_footprint.py $(VIEW_LEF) $(FINAL_DEF)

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
ASSERTIONS_PATCH ?=
REGISTER_TRACE_REFERENCE ?=
REGISTER_TRACE_PATCH ?=

OWN_CHECKS := assertions register-trace mode-switch reset-x scan-shift clock-tree utilization unpadded-path
.PHONY: checks $(OWN_CHECKS)

checks: $(OWN_CHECKS)

assertions:
	$(PYTHON) scripts/check_assertions.py $(if $(ASSERTIONS_REPLACE),--replace $(ASSERTIONS_REPLACE)) \
		$(if $(ASSERTIONS_PATCH),--patch $(ASSERTIONS_PATCH))

register-trace:
	$(PYTHON) scripts/check_register_trace.py --threads $(CHECK_THREADS) \
		$(if $(REGISTER_TRACE_REFERENCE),--reference $(REGISTER_TRACE_REFERENCE)) \
		$(if $(REGISTER_TRACE_PATCH),--patch $(REGISTER_TRACE_PATCH))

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
