# Release 1.1: the patched RTL synthesized as the reference for equivalence, and the metal-only ECO on
# the routed 1.0 layout (flow/eco_metal.tcl) with its GDS and picture. The 1.0 stages are untouched.
ECO_FLOW := build/eco/flow
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_LOGS := $(ECO_FLOW)/logs
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_DESIGN_JSON := build/eco/design.json
ECO_SYNTH_DIR := build/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).synth.v
ECO_PLAN := $(ECO_FLOW)/plan.tcl
ECO_METAL_DB := $(ECO_FLOW)/11_eco_metal.odb
ECO_DEF := $(ECO_FLOW)/final.def
ECO_NETLIST := $(ECO_FLOW)/final.v
ECO_GDS := $(ECO_FLOW)/final.gds
ECO_PICTURE := $(ECO_REPORTS)/11_eco_metal.png
ECO_PICTURE_ZOOM := $(ECO_REPORTS)/11_eco_metal_zoom.png
# The router's own option that cures antennas with metal bridges alone, adding no cell
ECO_ROUTE_OPTIONS := -bridge_antennas
# The cells' functions for the plan's simulation
ECO_PLAN_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-synth eco-plan eco-metal eco-picture eco-gds

# Synthesis of the patched RTL, the reference of the ECO's equivalence
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_STAMPS)/synth.sha256: $(ECO_SRC)/.applied $(ECO_DESIGN_JSON) FORCE
	$(call content_stamp,$@,$(ECO_DESIGN_JSON) $(shell find $(ECO_SRC)/rtl -type f 2>/dev/null | sort) tools/synth.tcl $(SDC_FILES) $(LIBERTY_SLOW),$(SYNTHESIS),$(SYNTH_SDC))

$(ECO_SYNTH_NETLIST): $(ECO_STAMPS)/synth.sha256
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTHESIS) tools/synth.tcl $(ECO_DESIGN_JSON) $(ECO_SYNTH_DIR) $(SYNTH_SDC) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }

# The plan: nets found by query in the routed 1.0 netlist
eco-plan: $(ECO_PLAN)

$(ECO_STAMPS)/plan.sha256: $(ECO_DB) FORCE
	$(call content_stamp,$@,$(FINAL_NETLIST) scripts/eco_plan.py $(ECO_PLAN_LIBERTY),$(PYTHON),)

$(ECO_PLAN): $(ECO_STAMPS)/plan.sha256
	@mkdir -p $(ECO_FLOW)
	$(PYTHON) scripts/eco_plan.py $(FINAL_NETLIST) $(ECO_PLAN_LIBERTY) --tcl $@.new --json $(ECO_FLOW)/plan.json
	mv $@.new $@

# The ECO on the routed 1.0 database. The view scripts read 10_eco.odb from their results folder,
# so the ECO's database also answers to that name in its own folder.
eco-metal: $(ECO_METAL_DB)

$(ECO_STAMPS)/eco_metal.sha256: $(ECO_DB) $(ECO_PLAN) FORCE
	$(call content_stamp,$@,$(ECO_DB) $(ECO_PLAN) flow/eco_metal.tcl $(LAYOUT_TIMING_SCRIPTS),$(LAYOUT),MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) ECO_ROUTE_OPTIONS=$(ECO_ROUTE_OPTIONS))

$(ECO_METAL_DB): $(ECO_STAMPS)/eco_metal.sha256
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	BASE_DB=$(ECO_DB) ECO_PLAN=$(ECO_PLAN) ECO_DIR=$(ECO_FLOW) ECO_REPORTS=$(ECO_REPORTS) ECO_ROUTE_OPTIONS="$(ECO_ROUTE_OPTIONS)" \
		$(LAYOUT) -exit flow/eco_metal.tcl > $(ECO_LOGS)/11_eco_metal.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/11_eco_metal.log; exit 1; }
	ln -sfn 11_eco_metal.odb $(ECO_FLOW)/10_eco.odb

# Picture of the ECO, drawn again only when the layout or the script changes
eco-picture: $(ECO_PICTURE)

$(ECO_STAMPS)/picture.sha256: $(ECO_METAL_DB) FORCE
	$(call content_stamp,$@,$(ECO_DEF) $(ECO_FLOW)/eco_metal.marks.tcl flow/eco_picture.tcl,$(LAYOUT_PICTURE),)

$(ECO_PICTURE): $(ECO_STAMPS)/picture.sha256
	PICTURE_DEF=$(ECO_DEF) PICTURE_PNG=$(ECO_PICTURE) PICTURE_ZOOM=$(ECO_PICTURE_ZOOM) \
		PICTURE_MARKS=$(ECO_FLOW)/eco_metal.marks.tcl QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_PICTURE) -gui flow/eco_picture.tcl > $(ECO_LOGS)/11_eco_metal_picture.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/11_eco_metal_picture.log; exit 1; }

# GDS of the ECO's DEF, as for 1.0
eco-gds: $(ECO_GDS)

$(ECO_STAMPS)/gds.sha256: $(ECO_METAL_DB) FORCE
	$(call content_stamp,$@,$(ECO_DEF) flow/stream.py $(STREAM_LEFS) $(STREAM_CELLS) $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map,$(STREAM),$(STREAM_EMPTY_CELLS))

$(ECO_GDS): $(ECO_STAMPS)/gds.sha256 | $(ECO_PICTURE)
	$(STREAM) -zz -r flow/stream.py -rd design=$(ECO_DEF) -rd gds=$@ -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt \
		-rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)" -rd allow_empty='$(STREAM_EMPTY_CELLS)' \
		> $(ECO_LOGS)/stream.log 2>&1 || { tail -20 $(ECO_LOGS)/stream.log; exit 1; }
