# Spare cell groups and their own check

SPARES_INPUT ?= $(BUILD_DIR)/reset.odb
SPARE_PREFIX ?= spare_
SPARE_GROUP ?= sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_inv_2 \
	sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_buf_4 sg13g2_sdfrbpq_1
# Spares as a percentage of the standard-cell instances, and the farthest any register may lie from a
# group (Manhattan, um)
SPARE_SHARE_PCT ?= 1.0
SPARE_MAX_DISTANCE_UM ?= 250
export SPARES_INPUT SPARE_PREFIX SPARE_GROUP SPARE_SHARE_PCT SPARE_MAX_DISTANCE_UM

.PHONY: spares check-spares test-check-spares
spares: $(BUILD_DIR)/spared.odb

$(BUILD_DIR)/spares.inputs: $(SPARES_INPUT) FORCE
	$(call record_inputs,$< flow/spares.tcl flow/kit.tcl flow/metrics.tcl $(KIT_VIEWS), \
		SPARE_PREFIX SPARE_GROUP SPARE_SHARE_PCT SPARE_MAX_DISTANCE_UM)

$(BUILD_DIR)/spared.odb: $(BUILD_DIR)/spares.inputs
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/spares.log

# Spares on the routed database, against the scan chains of the stitching
SPARES_DB ?= $(BUILD_DIR)/final.odb
SPARES_CHAINS ?= $(BUILD_DIR)/scan_chains.txt
SPARES_TESTS := $(BUILD_DIR)/spares_faults

check-spares: $(SPARES_DB)
	@mkdir -p $(LOGS)
	CHECK_DB=$(SPARES_DB) CHECK_CHAINS=$(SPARES_CHAINS) \
		$(OPENROAD) flow/check_spares.tcl 2>&1 | tee $(LOGS)/check_spares.log

# The same check must fail every item that a copy with planted faults breaks
PLANTED_SPARES := spare_groups spare_cells spare_share spare_inputs spare_outputs spare_dont_touch spare_flop_dont_touch \
	spare_flop_clocks spare_scan spare_distance 'spare_region guide_u_ch_1'

test-check-spares: $(SPARES_DB)
	@mkdir -p $(LOGS) $(SPARES_TESTS)
	PLANT_DB=$(SPARES_DB) PLANT_CHAINS=$(SPARES_CHAINS) PLANT_OUT=$(SPARES_TESTS) \
		$(OPENROAD) tests/spares/plant_spare_faults.tcl > $(LOGS)/plant_spare_faults.log 2>&1
	@if CHECK_DB=$(SPARES_TESTS)/spares_bad.odb CHECK_CHAINS=$(SPARES_TESTS)/scan_chains_bad.txt \
		$(OPENROAD) flow/check_spares.tcl > $(LOGS)/check_spares_bad.log 2>&1; then \
		echo "check_spares passed a database with planted faults"; exit 1; \
	fi
	@for item in $(PLANTED_SPARES); do \
		grep -E "^FAIL $$item +-?[0-9]" $(LOGS)/check_spares_bad.log || \
			{ echo "check_spares missed the planted $$item fault"; exit 1; }; \
	done
	@echo "check_spares rejected every planted fault, as expected"
