# Each Liberty timing model against the flat timing of the routed layout: every port's setup and hold,
# and its clock-to-output delays, with the same constraints and parasitics, one mode and corner a session.
MODEL_CHECK_DIR ?= build/checks/timing-models
MODEL_FLAT := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(MODEL_CHECK_DIR)/$(TOP)_$(mode)_$(corner).csv))

define port_timing_rule
$(MODEL_CHECK_DIR)/$(TOP)_$(1)_$(2).csv: $(VIEW_DB) $(VIEW_SPEF_DIR)/$(2).spef flow/port_timing.tcl flow/port_paths.tcl flow/read_corner.tcl $(SDC_FILES)
	@mkdir -p $(MODEL_CHECK_DIR) $(VIEW_LOGS)
	RESULTS_DIR=$(VIEW_RESULTS) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SPEF=$(VIEW_SPEF_DIR)/$(2).spef PORT_TIMING=$$@ PORT_LOAD=$(MODEL_CHECK_LOAD) \
		PORT_CLOCK_SLEW=$(MODEL_CHECK_CLOCK_SLEW) \
		$(LAYOUT) -exit flow/port_timing.tcl > $(VIEW_LOGS)/port_timing_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(VIEW_LOGS)/port_timing_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call port_timing_rule,$(mode),$(corner)))))

# The output load and the cell derates are those of the common constraints, because the model is timed
# at the top as a cell under them. The reset crossings' bounds are left out of the models, so rst_n and
# presetn are listed apart and not compared.
# MODEL_CHECK_LOAD times the flat figures and reads the models at another load (pF), and
# MODEL_CHECK_CLOCK_SLEW at another slew at the clock ports (ns, 0 in the constraints), to judge the
# models between the points of their tables; give each its own MODEL_CHECK_DIR.
MODEL_CHECK_LOAD ?=
MODEL_CHECK_CLOCK_SLEW ?=
MODEL_CHECK_FLAGS ?= --tolerance 0.005 --load $(or $(MODEL_CHECK_LOAD),0.020) --clock-slew $(or $(MODEL_CHECK_CLOCK_SLEW),0) \
	--derate 0.95 1.05 --exclude rst_n --exclude presetn

# MODEL_EDIT="MODE CORNER SED" checks a copy of one model as a sed script changes it.
MODEL_EDIT ?=
MODEL_EDITED := $(word 1,$(MODEL_EDIT))_$(word 2,$(MODEL_EDIT))
model_under_check = $(if $(filter $(1)_$(2),$(MODEL_EDITED)),$(MODEL_CHECK_DIR)/$(TOP)_$(1)_$(2).edited.lib,$(VIEW_DIR)/$(TOP)_$(1)_$(2).lib)
MODEL_PAIRS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call model_under_check,$(mode),$(corner)) $(MODEL_CHECK_DIR)/$(TOP)_$(mode)_$(corner).csv))

.PHONY: check-models
check-models: $(VIEW_LIBERTY) $(MODEL_FLAT)
ifneq ($(MODEL_EDIT),)
	sed -f $(word 3,$(MODEL_EDIT)) $(VIEW_DIR)/$(TOP)_$(MODEL_EDITED).lib > $(MODEL_CHECK_DIR)/$(TOP)_$(MODEL_EDITED).edited.lib
	! cmp -s $(VIEW_DIR)/$(TOP)_$(MODEL_EDITED).lib $(MODEL_CHECK_DIR)/$(TOP)_$(MODEL_EDITED).edited.lib \
		|| { echo "$(word 3,$(MODEL_EDIT)) leaves the model unchanged"; exit 1; }
endif
	$(PYTHON) scripts/check_timing_models.py $(MODEL_CHECK_FLAGS) $(MODEL_PAIRS)

# The model check again at clock slews between the points of the tables' clock-slew axis
# (VIEW_TABLE_SLEWS), each in a folder of its own; one after another, since each make walks the stamps.
MODEL_CHECK_CLOCK_SLEWS ?= 0.125 0.25 0.5
.PHONY: check-models-clock-slews
check-models-clock-slews: $(VIEW_LIBERTY)
	status=0; \
	for slew in $(MODEL_CHECK_CLOCK_SLEWS); do \
		$(MAKE) check-models MODEL_CHECK_CLOCK_SLEW=$$slew MODEL_CHECK_DIR=$(MODEL_CHECK_DIR)-clock-slew-$$slew || status=1; \
	done; \
	exit $$status
