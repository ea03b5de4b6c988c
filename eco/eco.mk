# Release 1.1: the functional change as patches on a copy of the 1.0 sources in the build folder.
# rtl/, tb/, model/ and tests/cases/ stay as released; every eco/*.patch applies with -p1 from the
# project's root, and build/eco/design.json points the sign-off at the patched copy.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb model doc scripts tests/cases tests/netlist -type f 2>/dev/null) design.json

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model doc scripts design.json $(ECO_SRC)/
	cp -r tests/cases tests/netlist $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied

# The vectors in eco/cases.patch are generated: regenerate them from the patched model and generator in a
# scratch copy and compare with the patched ones.
ECO_VECTORS := build/eco/vectors

.PHONY: eco-model-test eco-vectors
eco-model-test: $(ECO_SRC)/.applied
	$(PYTHON) -m pytest -q -p no:cacheprovider $(ECO_SRC)/model

eco-vectors: $(ECO_SRC)/.applied
	rm -rf $(ECO_VECTORS)
	mkdir -p $(ECO_VECTORS)
	cp -r $(ECO_SRC)/model $(ECO_VECTORS)/
	$(PYTHON) $(ECO_VECTORS)/model/gen_cases.py
	for vectors in $(ECO_SRC)/tests/cases/*.vec; do \
		cmp $$vectors $(ECO_VECTORS)/tests/cases/$$(basename $$vectors) || exit 1; \
	done

# Design description of the patched copy. Sources, include and vector folders, the specification and the model
# move under build/eco/src, and each bench run keeps its name and is told where its vectors are.
ECO_DESIGN := build/eco/design.json

define ECO_DESIGN_SCRIPT
import json, sys

source = sys.argv[2]
design = json.load(open(sys.argv[1]))


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"] or []]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key) or []]
runs = {}
for entry in bench["plusargs"]:
    name = ",".join(word[1:] for word in entry.split())
    runs[name] = f"{entry} +cases={source}/tests/cases"
bench["plusargs"] = runs
print(json.dumps(design, indent=2))
endef
export ECO_DESIGN_SCRIPT

$(ECO_DESIGN): $(ECO_SRC)/.applied eco/eco.mk
	$(PYTHON) -c "$$ECO_DESIGN_SCRIPT" $(ECO_SRC)/design.json $(ECO_SRC) > $@.new
	mv $@.new $@

.PHONY: eco-design
eco-design: $(ECO_DESIGN)
