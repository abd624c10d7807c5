# Scan chains and the shift simulation

.PHONY: stitch scan-sim
export PORT_BUFFER
stitch: $(BUILD_DIR)/stitched.odb

$(BUILD_DIR)/stitch.inputs: $(BUILD_DIR)/placed.odb FORCE
	$(call record_inputs,$< flow/stitch.tcl flow/kit.tcl flow/metrics.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(KIT_VIEWS),DONT_USE_CELLS PORT_BUFFER)

$(BUILD_DIR)/stitched.odb: $(BUILD_DIR)/stitch.inputs
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/stitch.log

# Netlists for the shift simulation: the stitched one and two faulty copies
SCAN_SIM_DIR := $(BUILD_DIR)/scan_sim
SCAN_CHAINS := $(BUILD_DIR)/scan_chains.txt

$(SCAN_SIM_DIR)/stitched.v: $(BUILD_DIR)/stitched.odb scripts/scan_sim/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	SCAN_SIM_DB=$< SCAN_SIM_NETLIST=$@ $(OPENROAD) scripts/scan_sim/netlist.tcl > $(LOGS)/scan_netlist.log 2>&1

$(SCAN_SIM_DIR)/skip.v $(SCAN_SIM_DIR)/retime.v: $(SCAN_SIM_DIR)/%.v: $(BUILD_DIR)/stitched.odb tests/scan/break_chain.tcl
	@mkdir -p $(@D) $(LOGS)
	SCAN_FAULT=$* SCAN_SIM_DB=$< SCAN_CHAINS=$(SCAN_CHAINS) SCAN_SIM_NETLIST=$@ \
		$(OPENROAD) tests/scan/break_chain.tcl > $(LOGS)/scan_fault_$*.log 2>&1

# Shift with apb_clk 0, 6 and 15 ns after core_clk; then the faulty netlists, which must fail. The
# netlist without the retiming flop shifts correctly with the clocks in phase and must lose a bit in
# exactly one chain once apb_clk is late.
scan-sim: $(SCAN_SIM_DIR)/stitched.v $(SCAN_SIM_DIR)/skip.v $(SCAN_SIM_DIR)/retime.v
	scripts/scan_sim/simulate.sh $(SCAN_SIM_DIR)/stitched.v $(SCAN_CHAINS) $(SCAN_SIM_DIR)/stitched 0 6 15
	@if scripts/scan_sim/simulate.sh $(SCAN_SIM_DIR)/skip.v $(SCAN_CHAINS) $(SCAN_SIM_DIR)/skip 0 \
		> $(LOGS)/scan_sim_skip.log 2>&1; then \
		echo "the shift simulation passed a chain with a flop left out"; exit 1; \
	fi
	@grep '^FAIL' $(SCAN_SIM_DIR)/skip/shift_apb_0ns.log
	@test "$$(grep -c '^FAIL' $(SCAN_SIM_DIR)/skip/shift_apb_0ns.log)" = 1 && \
		grep -q '^FAIL chain 2: .* shifts in ' $(SCAN_SIM_DIR)/skip/shift_apb_0ns.log
	@if scripts/scan_sim/simulate.sh $(SCAN_SIM_DIR)/retime.v $(SCAN_CHAINS) $(SCAN_SIM_DIR)/retime 0 6 \
		> $(LOGS)/scan_sim_retime.log 2>&1; then \
		echo "the shift simulation passed a netlist without the retiming flop"; exit 1; \
	fi
	@grep -q '^all 8 chains shift' $(SCAN_SIM_DIR)/retime/shift_apb_0ns.log
	@grep '^FAIL' $(SCAN_SIM_DIR)/retime/shift_apb_6ns.log
	@test "$$(grep -c '^FAIL' $(SCAN_SIM_DIR)/retime/shift_apb_6ns.log)" = 1
	@echo "the shift simulation rejected both faulty netlists, as expected"

# Shift on the routed netlist, with its clock tree, hold buffers and ECO cells, at the same three clock
# offsets
$(SCAN_SIM_DIR)/routed.v: $(BUILD_DIR)/final.odb scripts/scan_sim/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	SCAN_SIM_DB=$< SCAN_SIM_NETLIST=$@ $(OPENROAD) scripts/scan_sim/netlist.tcl > $(LOGS)/scan_netlist_routed.log 2>&1

# The kit update ECO's routed netlist, at the same three clock offsets (SCAN_SIM_DIR is set above, so
# the rule stays here rather than in kit_eco.mk, which make reads first)
$(SCAN_SIM_DIR)/eco.v: $(KIT_ECO_DIR)/final.odb scripts/scan_sim/netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	SCAN_SIM_DB=$< SCAN_SIM_NETLIST=$@ $(OPENROAD) scripts/scan_sim/netlist.tcl > $(LOGS)/scan_netlist_eco.log 2>&1

.PHONY: scan-sim-routed
scan-sim-routed: $(SCAN_SIM_DIR)/routed.v
	scripts/scan_sim/simulate.sh $< $(SCAN_CHAINS) $(SCAN_SIM_DIR)/routed 0 6 15

.PHONY: scan-sim-eco
scan-sim-eco: $(SCAN_SIM_DIR)/eco.v
	scripts/scan_sim/simulate.sh $< $(SCAN_CHAINS) $(SCAN_SIM_DIR)/eco 0 6 15
