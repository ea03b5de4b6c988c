# Equivalence of the routed netlist with the placed one, which equivalence-place proves equal to the RTL

.PHONY: equivalence-route-place

ROUTE_PLACE_DIR := $(EQUIVALENCE_DIR)/route-place
ROUTE_PLACE_THREADS ?= 4
ROUTE_PLACE_BUDGET_S ?= 900

# The final netlist is written by the post-route ECO stage where the flow has one, else by routing.
FINAL_NETLIST_DB := $(or $(ECO_DB),$(ROUTED_DB))

# The chains are stitched after placement, so the placed netlist ties the scan outputs low. They
# become wires in both copies, and the comparison holds in functional mode alone.
ROUTE_PLACE_REMOVED_PORTS := scan_out

define without_ports
	sed $(foreach port,$(ROUTE_PLACE_REMOVED_PORTS),-e '/^ *$(port),$$/d' \
		-e 's/^\( *\)output \(\[[0-9:]*\] \)\?$(port);/\1wire \2$(port);/') $(1) > $(2)
	! grep -qE '^ *output .*\b($(subst $(space),|,$(strip $(ROUTE_PLACE_REMOVED_PORTS))))\b' $(2)
endef

equivalence-route-place: $(EQUIVALENCE_DIR)/route-place.pass

$(STAMPS)/equivalence-route-place.sha256: $(PLACED_DB) $(FINAL_NETLIST_DB) FORCE
	$(call content_stamp,$@,$(PLACED_NETLIST) $(FINAL_NETLIST) $(LIBERTY_SLOW) tools/equivalence.mk,$(EQUIVALENCE),$(EQUIVALENCE_CLOCKS) $(ROUTE_PLACE_REMOVED_PORTS))

# Both netlists hold the same flops under the same names, so they are paired one to one from any
# state, with no reset and no hints. The clock tree splits each array clock gate into leaf copies
# on the same enable and clock, and cloned_gates takes every copy as the gate it came from.
# Spare cells need no handling of their own, because their flops are read by nothing and a spare
# that an ECO puts to use is compared like any other cell.
$(EQUIVALENCE_DIR)/route-place.pass: $(STAMPS)/equivalence-route-place.sha256
	rm -f $@
	rm -rf $(ROUTE_PLACE_DIR)
	mkdir -p $(ROUTE_PLACE_DIR)/in
	$(call without_ports,$(PLACED_NETLIST),$(ROUTE_PLACE_DIR)/in/place.v)
	$(call without_ports,$(FINAL_NETLIST),$(ROUTE_PLACE_DIR)/in/route.v)
	cp $(LIBERTY_SLOW) $(ROUTE_PLACE_DIR)/in/
	{ echo "input_paths: ['in/place.v', 'in/route.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(addprefix in/,$(notdir $(LIBERTY_SLOW)))))]"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "clock: [$(EQUIVALENCE_CLOCKS)]"; \
	  echo "control_rule: on"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(ROUTE_PLACE_THREADS)"; \
	  echo "budget_wall_s: $(ROUTE_PLACE_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ROUTE_PLACE_DIR)/job.yaml
	cd $$(realpath $(ROUTE_PLACE_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	touch $@
