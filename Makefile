# Sitkan-TSF slice: tests, layout and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG := signoff/tsf_slice.toml

include tools/tools.mk

.DEFAULT_GOAL := help
.PHONY: help ci model-test vectors function early check-floorplan signoff

help:
	@echo "make ci              landing checks (model, bench and mutants, flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make model-test      tests of the reference model"
	@echo "make vectors         regenerate tests/cases/*.vec from the reference model"
	@echo "make function        sign-off of lock, design, bench and mutants"
	@echo "make synth floorplan scan pdn place    layout stages, each saved under build/flow"
	@echo "make eqcheck-place   placed netlist against the RTL"
	@echo "make early           sign-off's early check of the placed design"
	@echo "make check-floorplan floorplan and scan targets of the placed design"

ci:
	$(PYTHON) scripts/run_ci.py

# Reference model and vectors
model-test:
	$(PYTHON) -m pytest -q model

vectors:
	PYTHONPATH=model $(PYTHON) model/gen_cases.py

# Sign-off groups
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

early: $(PLACED_DB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early

# Own checks
check-floorplan: $(PLACED_DB)
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.mk $(PLACED_DEF)
