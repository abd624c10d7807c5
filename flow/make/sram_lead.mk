# SRAM clock lead ECO on the routed database, a stage of the derivatives whose FLOW_STAGES name it
# (flow/c8.mk): between the last ECO round and the filler cells

# The stage's input database: the last ECO round's, or a later stage's that FLOW_STAGES puts before it
LEAD_INPUT ?= eco2

# Buffer of each added stage, and the most stages a macro may get
SRAM_LEAD_BUFFER := sg13g2_buf_2
SRAM_LEAD_MAX_STAGES := 3
export SRAM_LEAD_BUFFER SRAM_LEAD_MAX_STAGES

.PHONY: lead
lead: $(BUILD_DIR)/lead.odb

$(BUILD_DIR)/lead.inputs $(BUILD_DIR)/lead.odb: override THREADS := $(ROUTE_THREADS)

$(BUILD_DIR)/lead.inputs: $(BUILD_DIR)/$(LEAD_INPUT).odb FORCE
	$(call record_inputs,$< flow/sram_lead.tcl flow/sram_leads.tcl flow/eco_repair.tcl flow/kit.tcl flow/rc.tcl \
		flow/metrics.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(KIT_VIEWS) $(TYP_VIEWS), \
		SRAM_LEAD_BUFFER SRAM_LEAD_MAX_STAGES TARGET_SRAM_LEAD_NS ECO_ANTENNA_ROUNDS DRT_END_ITER \
		ANTENNA_DIODE ANTENNA_MARGIN BANNED_CELLS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS)

$(BUILD_DIR)/lead.odb: $(BUILD_DIR)/lead.inputs
	LEAD_PHASE=extract LEAD_INPUT=$(LEAD_INPUT) KIT_CORNERS=slow $(OPENROAD) flow/sram_lead.tcl > $(LOGS)/lead_extract.log 2>&1 || \
		{ tail -5 $(LOGS)/lead_extract.log; exit 1; }
	LEAD_PHASE=eco LEAD_INPUT=$(LEAD_INPUT) ECO_REROUTE_TRUNKS=1 KIT_CORNERS="$(ECO_CORNERS)" TARGET_SRAM_LEAD_NS='$(TARGET_SRAM_LEAD_NS)' \
		$(OPENROAD) flow/sram_lead.tcl 2>&1 | tee $(LOGS)/lead.log

# The stage must stop on a macro that leads by less than the window, and on a macro that no stage
# count brings nearer the window's centre. Each case runs in a folder of its own on the stage's own
# input database, with the routed wires extracted once for both, and must stop with its reason
# before the stage routes anything; a case's settings are split at ';'. The windows make both cases bad on any layout: no macro can
# lead its registers by more than their latest clock arrival, whose target is 2.6 ns (C8's
# TARGET_CORE_INSERTION_NS), so every macro lies below 4.00 ns; and every macro lies above a window
# of 0.00 to 0.10 ns, which with no stage allowed has no count that brings a lead nearer.
SRAM_LEAD_TEST_DIR := $(BUILD_DIR)/lead_test
SRAM_LEAD_TEST_CASES := \
	"below|below the window: it needs an earlier tap|TARGET_SRAM_LEAD_NS=4.00 4.20" \
	"no_stage|no stage count brings its lead nearer|SRAM_LEAD_MAX_STAGES=0;TARGET_SRAM_LEAD_NS=0.00 0.10"

.PHONY: test-sram-lead
test-sram-lead: $(BUILD_DIR)/$(LEAD_INPUT).odb
	@mkdir -p $(LOGS) $(SRAM_LEAD_TEST_DIR)
	ln -sf $(CURDIR)/$< $(SRAM_LEAD_TEST_DIR)/$(LEAD_INPUT).odb
	LEAD_PHASE=extract LEAD_INPUT=$(LEAD_INPUT) KIT_CORNERS=slow BUILD_DIR=$(SRAM_LEAD_TEST_DIR) \
		$(OPENROAD) flow/sram_lead.tcl > $(LOGS)/lead_test_extract.log 2>&1
	@for case in $(SRAM_LEAD_TEST_CASES); do \
		IFS='|' read -r name reason settings <<< "$$case"; \
		IFS=';' read -r -a assignments <<< "$$settings"; \
		log=$(LOGS)/lead_test_$$name.log; \
		if env TARGET_SRAM_LEAD_NS='$(TARGET_SRAM_LEAD_NS)' "$${assignments[@]}" LEAD_PHASE=eco LEAD_INPUT=$(LEAD_INPUT) \
			ECO_REROUTE_TRUNKS=1 KIT_CORNERS="$(ECO_CORNERS)" BUILD_DIR=$(SRAM_LEAD_TEST_DIR) \
			$(OPENROAD) flow/sram_lead.tcl > $$log 2>&1; then \
			echo "the SRAM clock lead stage passed the $$name case ($$settings)"; exit 1; \
		fi; \
		grep -m 1 -- "$$reason" $$log || { echo "the $$name case failed for another reason, see $$log"; exit 1; }; \
	done
	@echo "the SRAM clock lead stage rejected both bad cases, as expected"
