# Clock tree trim on the routed database, a stage of the designs whose FLOW_STAGES name it (C8
# compact): after the last ECO round and before the SRAM lead stage, which must see the registers'
# final arrivals

ifneq ($(filter trim,$(FLOW_STAGES)),)

# Each edit must keep the clock items this far inside their targets, and no register's setup or hold
# slack may fall under TRIM_SLACK_MARGIN_NS by it. Splits take the tree's own buffer, slower roots
# the next size down, delay stages the balancing step's buffer.
TRIM_MARGIN_NS := 0.02
TRIM_SLACK_MARGIN_NS := 0.03
TRIM_MAX_EDITS := 16
TRIM_MAX_TRIALS := 40
TRIM_SPLIT_BUFFER := sg13g2_buf_8
TRIM_SLOW_BUFFER := sg13g2_buf_4
TRIM_DELAY_BUFFER := sg13g2_buf_2
TRIM_SETTINGS := TRIM_MARGIN_NS TRIM_SLACK_MARGIN_NS TRIM_MAX_EDITS TRIM_MAX_TRIALS TRIM_SPLIT_BUFFER TRIM_SLOW_BUFFER \
	TRIM_DELAY_BUFFER TARGET_CORE_INSERTION_NS TARGET_CORE_SPREAD_NS TARGET_BRANCH_SPREAD_NS TARGET_CROSS_BRANCH_NS \
	TARGET_LAUNCH_CAPTURE_NS TARGET_APB_INSERTION_NS TARGET_APB_SPREAD_NS TARGET_SRAM_LEAD_NS CTS_BALANCE_WIRE_SCALE
TRIM_INPUT := eco2
TRIM_ENV = $(foreach name,$(TRIM_SETTINGS),$(name)='$($(name))') TRIM_INPUT=$(TRIM_INPUT) ECO_REROUTE_TRUNKS=1

.PHONY: trim
trim: $(BUILD_DIR)/trim.odb

$(BUILD_DIR)/trim.inputs $(BUILD_DIR)/trim.odb: override THREADS = $(ROUTE_THREADS)

$(BUILD_DIR)/trim.inputs: $(BUILD_DIR)/$(TRIM_INPUT).odb FORCE
	$(call record_inputs,$< flow/clock_trim.tcl flow/clock_branch.tcl flow/eco_repair.tcl flow/kit.tcl flow/rc.tcl \
		flow/metrics.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(KIT_VIEWS) $(TYP_VIEWS), \
		$(TRIM_SETTINGS) CTS_MAX_FANOUT ECO_ANTENNA_ROUNDS DRT_END_ITER ANTENNA_DIODE ANTENNA_MARGIN BANNED_CELLS \
		DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS)

$(BUILD_DIR)/trim.odb: $(BUILD_DIR)/trim.inputs
	TRIM_PHASE=extract $(TRIM_ENV) KIT_CORNERS=slow $(OPENROAD) flow/clock_trim.tcl > $(LOGS)/trim_extract.log 2>&1 || \
		{ tail -5 $(LOGS)/trim_extract.log; exit 1; }
	TRIM_PHASE=eco $(TRIM_ENV) KIT_CORNERS="$(ECO_CORNERS)" $(OPENROAD) flow/clock_trim.tcl 2>&1 | tee $(LOGS)/trim.log

endif
