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
include tools/eco_bench.mk
include eco/eco.mk
include tools/eco_metal.mk

.DEFAULT_GOAL := help
.PHONY: help ci model-test vectors function early check-floorplan signoff views power-sources

help:
	@echo "make ci              landing checks (model, bench and mutants, flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make model-test      tests of the reference model"
	@echo "make vectors         regenerate tests/cases/*.vec from the reference model"
	@echo "make function        sign-off of lock, design, bench, coverage and mutants"
	@echo "make synth floorplan scan pdn place    layout stages, each saved under build/flow"
	@echo "make equivalence-place placed netlist against the RTL"
	@echo "make equivalence-route-place  routed netlist against the placed one, chaining to the RTL"
	@echo "make eco             post-route ECO stage (make eco-demo shows it on a routed layout with misses)"
	@echo "make early           sign-off's early check of the placed and stitched design"
	@echo "make check-floorplan floorplan and scan targets of the placed design"
	@echo "make views           hand-off views (GDS, LEF, Liberty and SDC for each mode and corner, netlist, DEF, SPEF)"
	@echo "make check-handoff-sdc  port-path slacks with the hand-off SDCs against the working ones"
	@echo "make check-models    each Liberty model against the flat timing of the routed layout"
	@echo "make power-sources   supply feed points of the IR drop check, from the routed DEF"
	@echo "make checks          own checks: assertions mode-switch reset-x scan-shift clock-tree utilization unpadded-path"
	@echo "make eco-sources     release 1.1: the 1.0 sources with eco/*.patch applied, in build/eco/src"
	@echo "make eco-model-test eco-vectors eco-design  its model tests, its regenerated vectors, build/eco/design.json"
	@echo "make eco-bench       the 1.1 testbench on the 1.1 RTL; eco-bench-1.0 on the 1.0 RTL, where it must fail"
	@echo "make eco-synth eco-metal eco-gds  1.1: patched RTL synthesized, metal-only ECO on the 1.0 layout, its GDS"
	@echo "make signoff-eco     1.1: sign-off of the ECO layout, own checks and view checks (make signoff runs it too)"
	@echo "make eco-views       1.1 hand-off views in build/eco/views; the LEF must equal 1.0's"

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

# Whole sign-off from a clean checkout: release 1.0's layout to GDS, equivalence of the routed netlist, the
# command, then every own check on the final layout and on the hand-off views made from it; then the same
# for release 1.1, the metal-only ECO on that layout (signoff-eco). Each part runs even when one before it
# fails, and the target fails if any did.
signoff: $(FINAL_GDS)
	status=0; \
	$(MAKE) equivalence-route-place || status=1; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff/full || status=1; \
	$(MAKE) -k checks SWITCH_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) \
		CLOCK_TREE_STAGE=$(ECO_DB) CLOCK_TREE_DEF=$(FINAL_DEF) \
		CLOCK_TREE_SPEF=build/signoff/full/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) -k check-handoff-sdc check-models VIEW_SPEF_DIR=build/signoff/full/parasitics || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# Release 1.1: the ECO layout signed off with its own configuration, every own check on it and on the 1.1
# RTL and bench, and its hand-off views made and checked. The views' rules of tools/views.mk and
# tools/models.mk run again with the ECO's database, parasitics and folders.
ECO_CONFIG := signoff/tsf_slice_eco.toml
ECO_SIGNOFF_DIR := build/signoff/eco-full
# The ECO's parasitics: extracted on their own into build/eco/parasitics, or those of a whole sign-off run
# (signoff-eco), which exist by then and are never extracted again from here
ECO_PARASITICS_DIR := build/eco/parasitics/parasitics
ECO_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(ECO_PARASITICS_DIR)/$(corner).spef)
ECO_SPEF_DIR ?= $(ECO_PARASITICS_DIR)
ECO_SPEF := $(foreach corner,$(VIEW_CORNERS),$(ECO_SPEF_DIR)/$(corner).spef)
ECO_SPEF_NEEDS := $(if $(filter $(ECO_PARASITICS_DIR),$(ECO_SPEF_DIR)),$(ECO_PARASITICS))
ECO_VIEW_DIR := build/eco/views
ECO_CHECKS := build/eco/checks
ECO_VIEW_ARGS = VIEW_DB=$(ECO_FLOW)/10_eco.odb VIEW_RESULTS=$(ECO_FLOW) VIEW_LOGS=$(ECO_LOGS) VIEW_DIR=$(ECO_VIEW_DIR) \
	VIEW_WORK=build/eco/views-work VIEW_SPEF_DIR=$(ECO_SPEF_DIR) MODEL_CHECK_DIR=$(ECO_CHECKS)/timing-models \
	HANDOFF_CHECK_DIR=$(ECO_CHECKS)/handoff-sdc CONFIG=$(ECO_CONFIG)
.PHONY: signoff-eco eco-checks eco-views eco-view-files eco-check-models eco-check-handoff-sdc

signoff-eco: $(ECO_GDS) $(ECO_SYNTH_NETLIST) $(ECO_DESIGN)
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) -k eco-checks eco-check-handoff-sdc eco-check-models ECO_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics || status=1; \
	exit $$status

# The parasitics are extracted again only when the layout, the reference netlist or the design changes
$(ECO_STAMPS)/parasitics.sha256: $(ECO_GDS) $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) FORCE
	$(call content_stamp,$@,$(ECO_DEF) $(ECO_GDS) $(ECO_SYNTH_NETLIST) $(ECO_DESIGN) $(ECO_CONFIG),$(SIGNOFF),)

$(ECO_PARASITICS) &: $(ECO_STAMPS)/parasitics.sha256
	$(SIGNOFF) run $(ECO_CONFIG) --only parasitics -j $(THREADS) --out $(patsubst %/,%,$(dir $(ECO_PARASITICS_DIR)))
	test -s $(word 1,$(ECO_PARASITICS)) && test -s $(word 2,$(ECO_PARASITICS))

# Own checks of release 1.1: the netlist and layout checks on the ECO's, and the RTL checks (assertions and the
# unpadded path) on the patched copy, where the scripts see the 1.1 RTL, bench and vectors. Utilization is a
# check of the placed design, whose cells and places the ECO keeps ([frozen] placement), as 1.0's is.
eco-checks: $(ECO_METAL_DB) $(ECO_SRC)/.applied $(PLACED_DB) $(ECO_SPEF_NEEDS)
	status=0; \
	$(PYTHON) scripts/check_mode_switch.py $(ECO_NETLIST) --work $(ECO_CHECKS)/mode-switch || status=1; \
	$(PYTHON) scripts/check_reset_x.py --netlist $(ECO_NETLIST) --work $(ECO_CHECKS)/reset-x || status=1; \
	$(PYTHON) scripts/check_scan_shift.py $(ECO_NETLIST) --work $(ECO_CHECKS)/scan-shift || status=1; \
	$(PYTHON) scripts/check_clock_tree.py $(ECO_DEF) --threads $(CHECK_THREADS) --work $(ECO_CHECKS)/clock-tree \
		--spef $(ECO_SPEF_DIR)/slow_1p08V_125C.spef || status=1; \
	$(PYTHON) scripts/check_utilization.py $(PLACED_DEF) --work $(ECO_CHECKS)/utilization || status=1; \
	(cd $(ECO_SRC) && $(PYTHON) scripts/check_assertions.py --work $(abspath $(ECO_CHECKS))/assertions) || status=1; \
	(cd $(ECO_SRC) && $(PYTHON) scripts/check_unpadded_path.py --work $(abspath $(ECO_CHECKS))/unpadded-path) || status=1; \
	exit $$status

# Hand-off views of release 1.1; the LEF must equal 1.0's
eco-views: $(ECO_GDS) $(ECO_SPEF_NEEDS) $(VIEW_LEF) $(ECO_SYNTH_NETLIST)
	$(MAKE) $(ECO_VIEW_ARGS) eco-view-files
	cp $(ECO_GDS) $(ECO_NETLIST) $(ECO_DEF) $(ECO_SPEF) $(ECO_VIEW_DIR)/
	cmp $(VIEW_LEF) $(ECO_VIEW_DIR)/$(TOP).lef && echo "the 1.1 LEF equals 1.0's"

eco-view-files: $(VIEW_LEF) $(VIEW_LIBERTY) $(VIEW_SDC)

# Each of these runs a make of its own over the 1.0 stamps, so they follow one another: two such makes side
# by side would rewrite the same stamps and start 1.0's stages again.
eco-check-models: eco-views
	$(MAKE) $(ECO_VIEW_ARGS) check-models

eco-check-handoff-sdc: eco-views eco-check-models
	$(MAKE) $(ECO_VIEW_ARGS) check-handoff-sdc

# Hand-off views: GDS, LEF, a Liberty model for each mode and corner, netlist, DEF, SPEF and SDC.
# The SPEF and the timing models use the parasitics that sign-off extracts.
# Only for 1.0's database: the views of release 1.1 take parasitics that exist by then (eco-views).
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

OWN_CHECKS := assertions mode-switch reset-x scan-shift clock-tree utilization unpadded-path
.PHONY: checks $(OWN_CHECKS)

checks: $(OWN_CHECKS)

assertions:
	$(PYTHON) scripts/check_assertions.py $(if $(ASSERTIONS_REPLACE),--replace $(ASSERTIONS_REPLACE)) \
		$(if $(ASSERTIONS_PATCH),--patch $(ASSERTIONS_PATCH))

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
