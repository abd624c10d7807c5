# Clock sink slew ECO on the routed database, a stage of the designs whose FLOW_STAGES name it
# (release 1.0): after the last ECO round and before the SRAM clock lead stage

ifneq ($(filter sinks,$(FLOW_STAGES)),)

# Sign-off's clock-pin slew limit is 150 ps at typical; the stage moves every register clock pin over
# CLOCK_SINK_SLEW_NS on the flow's own extraction, and stops if one is still over it after the route
CLOCK_SINK_SLEW_NS := 0.135
# The farthest a new leaf's driver may lie from the register
CLOCK_SINK_MAX_DISTANCE_UM := 150
SINKS_INPUT := eco2
SINKS_SETTINGS := CLOCK_SINK_SLEW_NS CLOCK_SINK_MAX_DISTANCE_UM CTS_MAX_FANOUT SINKS_INPUT
SINKS_ENV = $(foreach name,$(SINKS_SETTINGS),$(name)='$($(name))') ECO_REROUTE_TRUNKS=1

.PHONY: sinks
sinks: $(BUILD_DIR)/sinks.odb

$(BUILD_DIR)/sinks.inputs $(BUILD_DIR)/sinks.odb: override THREADS = $(ROUTE_THREADS)

$(BUILD_DIR)/sinks.inputs: $(BUILD_DIR)/$(SINKS_INPUT).odb FORCE
	$(call record_inputs,$< flow/clock_sinks.tcl flow/eco_repair.tcl flow/kit.tcl flow/rc.tcl flow/metrics.tcl \
		$(SDC_FILE) /opt/signoff/sdc.tcl $(KIT_VIEWS) $(TYP_VIEWS), \
		$(SINKS_SETTINGS) ECO_ANTENNA_ROUNDS DRT_END_ITER ANTENNA_DIODE ANTENNA_MARGIN BANNED_CELLS DONT_USE_CELLS \
		MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS)

# Four sessions: extraction, selection at typical, the ECO, and the check at typical on its wires
sinks_phase = SINKS_PHASE=$(1) $(SINKS_ENV) KIT_CORNERS='$(2)' $(OPENROAD) flow/clock_sinks.tcl > $(LOGS)/sinks_$(1).log 2>&1 || \
	{ tail -5 $(LOGS)/sinks_$(1).log; exit 1; }

$(BUILD_DIR)/sinks.odb: $(BUILD_DIR)/sinks.inputs
	@mkdir -p $(LOGS)
	rm -f $@
	$(call sinks_phase,extract,slow)
	$(call sinks_phase,select,typ)
	grep -E '^(over the limit|[0-9]+ clock sinks)' $(LOGS)/sinks_select.log
	$(call sinks_phase,eco,$(ECO_CORNERS))
	grep -E 'moved to|^sinks_' $(LOGS)/sinks_eco.log
	$(call sinks_phase,verify,typ)
	grep -E '^[0-9]+ clock sinks' $(LOGS)/sinks_verify.log

# The stage must stop on a register that no leaf with room lies near, and its check on the new wires
# must stop on a register clock pin over the limit. Both run in a folder of its own on the stage's
# input, with the input's wires extracted once, and must stop with their reasons. The limit of
# 0.001 ns puts every register of any layout over it: the first case's ECO then finds no leaf within
# 0 um, before it routes anything, and the second case's check reads the input and its wires as the
# stage's output.
SINKS_TEST_DIR := $(BUILD_DIR)/sinks_test
sinks_empty :=
sinks_space := $(sinks_empty) $(sinks_empty)
SINKS_TEST_CASES := \
	"no_leaf|has no leaf of|select:typ eco:$(subst $(sinks_space),:,$(strip $(ECO_CORNERS)))|CLOCK_SINK_SLEW_NS=0.001;CLOCK_SINK_MAX_DISTANCE_UM=0" \
	"still_over|clock sinks still over|verify:typ|CLOCK_SINK_SLEW_NS=0.001"

.PHONY: test-clock-sinks
test-clock-sinks: $(BUILD_DIR)/$(SINKS_INPUT).odb
	@mkdir -p $(LOGS) $(SINKS_TEST_DIR)
	ln -sf $(CURDIR)/$< $(SINKS_TEST_DIR)/$(SINKS_INPUT).odb
	SINKS_PHASE=extract $(SINKS_ENV) KIT_CORNERS=slow BUILD_DIR=$(SINKS_TEST_DIR) $(OPENROAD) flow/clock_sinks.tcl \
		> $(LOGS)/sinks_test_extract.log 2>&1
	@for case in $(SINKS_TEST_CASES); do \
		IFS='|' read -r name reason phases settings <<< "$$case"; \
		IFS=';' read -r -a assignments <<< "$$settings"; \
		log=$(LOGS)/sinks_test_$$name.log; \
		: > $$log; \
		ln -sf $(CURDIR)/$< $(SINKS_TEST_DIR)/sinks.odb; \
		cp $(SINKS_TEST_DIR)/sinks_before.spef $(SINKS_TEST_DIR)/sinks_after.spef; \
		stopped=0; \
		for phase in $$phases; do \
			corners=$${phase#*:}; corners=$${corners//:/ }; \
			if ! env $(SINKS_ENV) "$${assignments[@]}" SINKS_PHASE=$${phase%%:*} KIT_CORNERS="$$corners" \
				BUILD_DIR=$(SINKS_TEST_DIR) $(OPENROAD) flow/clock_sinks.tcl >> $$log 2>&1; then \
				stopped=1; break; \
			fi; \
		done; \
		if [ $$stopped = 0 ]; then echo "the clock sink stage passed the $$name case ($$settings)"; exit 1; fi; \
		grep -m 1 -- "$$reason" $$log || { echo "the $$name case failed for another reason, see $$log"; exit 1; }; \
	done
	@echo "the clock sink stage rejected both bad cases, as expected"

endif
