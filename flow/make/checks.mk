# Own targets that the sign-off command does not measure, and the four-state simulation

# Targets on the finished database
TARGETS_DB ?= $(BUILD_DIR)/final.odb
TARGETS_TESTS := $(BUILD_DIR)/targets_faults

# Clock figures of the design's specification at the slow corner, ns. Release 1.0 has no target for
# a gated branch against the free registers, nor for a channel's earliest register against the
# latest one that feeds it, so those figures are empty here and only reported.
TARGET_CORE_INSERTION_NS ?= 2.3
TARGET_CORE_SPREAD_NS ?= 0.4
TARGET_BRANCH_SPREAD_NS ?= 0.25
TARGET_CROSS_BRANCH_NS ?=
TARGET_LAUNCH_CAPTURE_NS ?=
TARGET_APB_INSERTION_NS ?= 2.0
TARGET_APB_SPREAD_NS ?= 0.2
TARGET_SRAM_LEAD_NS ?= 1.00 1.30
TARGET_SETTINGS = $(foreach name,TARGET_CORE_INSERTION_NS TARGET_CORE_SPREAD_NS TARGET_BRANCH_SPREAD_NS \
	TARGET_CROSS_BRANCH_NS TARGET_LAUNCH_CAPTURE_NS TARGET_APB_INSERTION_NS TARGET_APB_SPREAD_NS TARGET_SRAM_LEAD_NS,$(name)='$($(name))')

.PHONY: check-targets test-check-targets sim4 test-sim4

check-targets: $(TARGETS_DB) $(BUILD_DIR)/floorplan.odb
	@mkdir -p $(LOGS)
	$(TARGET_SETTINGS) CHECK_FLOORPLAN=$(BUILD_DIR)/floorplan.odb CHECK_DB=$(TARGETS_DB) \
		$(OPENROAD) flow/check_targets.tcl 2>&1 | tee $(LOGS)/check_targets.log

# The same check must fail every target that a copy with planted faults breaks. The copy's g_ch[0]
# branch is delayed only where the design has a cross-branch target.
PLANTED_TARGETS := starting_utilization outline banned_cells hold_buffers pin_edges 'sram_clock_lead u_ctx_code' 'clock_insertion core_clk' 'clock_skew core_clk' \
	$(if $(TARGET_CROSS_BRANCH_NS),'clock_cross_branch core_clk/g_ch\[0\]') \
	$(if $(TARGET_LAUNCH_CAPTURE_NS),'clock_launch_capture g_ch\[1\]')

test-check-targets: $(TARGETS_DB) $(BUILD_DIR)/floorplan.odb
	@mkdir -p $(LOGS) $(TARGETS_TESTS)
	$(TARGET_SETTINGS) PLANT_DB=$(TARGETS_DB) PLANT_FLOORPLAN=$(BUILD_DIR)/floorplan.odb PLANT_OUT=$(TARGETS_TESTS) \
		$(OPENROAD) tests/targets/plant_target_faults.tcl > $(LOGS)/plant_target_faults.log 2>&1
	@if $(TARGET_SETTINGS) CHECK_FLOORPLAN=$(TARGETS_TESTS)/targets_bad_floorplan.odb CHECK_DB=$(TARGETS_TESTS)/targets_bad.odb \
		$(OPENROAD) flow/check_targets.tcl > $(LOGS)/check_targets_bad.log 2>&1; then \
		echo "check_targets passed a database with planted faults"; exit 1; \
	fi
	@for item in $(PLANTED_TARGETS); do \
		grep -E "^FAIL $$item +-?[0-9]" $(LOGS)/check_targets_bad.log || \
			{ echo "check_targets missed the planted $$item fault"; exit 1; }; \
	done
	@echo "check_targets rejected every planted fault, as expected"

# Four-state simulation. The kit's SRAM models take their behavioural core with FUNCTIONAL,
# since Icarus does not drive the delayed signals of their timing checks.
SIM4_DIR := $(BUILD_DIR)/sim4
SIM4_SOURCES := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(wildcard scripts/sim4/*.v)
# The design's defines, the channel count among them, as synthesis and the bench take them
SIM4_DEFINES = $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1])).get("defines") or {}; \
	print(" ".join(f"-D{name}={value}" for name, value in defines.items()))' $(DESIGN_JSON))
# A revision with its own ID names it (SIM4_ID)
SIM4_COMPILE = iverilog -g2012 -DFUNCTIONAL $(SIM4_DEFINES)$(if $(SIM4_ID), -DSIM4_ID=$(SIM4_ID)) -s malvern_dvc_sim4
SIM4_RUN = timeout 600 vvp -n

sim4:
	@mkdir -p $(SIM4_DIR) $(LOGS)
	$(SIM4_COMPILE) -o $(SIM4_DIR)/sim4.vvp $(SIM4_SOURCES) $(RTL_FILES)
	$(SIM4_RUN) $(SIM4_DIR)/sim4.vvp 2>&1 | tee $(LOGS)/sim4.log

# The same simulation must fail on an APB completer whose bridge_pending has lost its reset
SIM4_APB = $(filter %/dvc_apb.v,$(RTL_FILES))
test-sim4:
	@mkdir -p $(SIM4_DIR)/fault $(LOGS)
	sh tests/targets/remove_bridge_reset.sh $(SIM4_APB) $(SIM4_DIR)/fault/dvc_apb.v
	$(SIM4_COMPILE) -o $(SIM4_DIR)/fault.vvp $(SIM4_SOURCES) $(filter-out $(SIM4_APB),$(RTL_FILES)) \
		$(SIM4_DIR)/fault/dvc_apb.v
	@if $(SIM4_RUN) $(SIM4_DIR)/fault.vvp > $(LOGS)/sim4_fault.log 2>&1; then \
		echo "sim4 passed an RTL whose bridge_pending has no reset"; exit 1; \
	else \
		grep -m 3 'unknown APB output' $(LOGS)/sim4_fault.log && \
			echo "sim4 rejected the unreset bridge_pending, as expected"; \
	fi

# Feed points of the IR check where the chip's straps cross ours, written into the sign-off
# configuration's included file signoff/malvern_dvc.sources.toml, which is committed
IR_SOURCE_PITCH := 100
IR_SOURCES_TOML ?= signoff/malvern_dvc.sources.toml
.PHONY: ir-sources
ir-sources: $(BUILD_DIR)/pdn.odb
	IR_SOURCES_DB=$< IR_SOURCE_PITCH=$(IR_SOURCE_PITCH) IR_SOURCES_TOML=$(IR_SOURCES_TOML) \
		$(OPENROAD) flow/ir_sources.tcl

# The bench's strobe_pairs run at the design's channel count, and the same run with one slot of the
# round left out (+skip_slot=5), which its coverage check must fail. The bench is built as the
# sign-off bench builds it, with the kit's SRAM models and the design's defines.
BENCH_TEST_DIR := $(BUILD_DIR)/bench_test
# A patched revision names its own copy of the bench and model
BENCH_TEST_ROOT ?=
BENCH_TEST_INCLUDES = -I$(BENCH_TEST_ROOT)tb -I$(BENCH_TEST_ROOT)model -I$(BENCH_TEST_ROOT)rtl
BENCH_TEST_BENCH = $(BENCH_TEST_ROOT)model/dvc_model.sv $(BENCH_TEST_ROOT)tb/malvern_dvc_tb.sv
BENCH_TEST_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL $(SIM4_DEFINES) --Mdir $(BENCH_TEST_DIR)/obj \
	--top-module malvern_dvc_tb -o bench -j 4 $(BENCH_TEST_INCLUDES)
BENCH_TEST_SOURCES = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	scripts/sim4/sg13g2_slgcp_1.v $(RTL_FILES) $(BENCH_TEST_BENCH)
BENCH_TEST_RUN = timeout 600 $(BENCH_TEST_DIR)/obj/bench +test=strobe_pairs +seed=6 +period_ns=9.775

.PHONY: test-strobe-pairs
test-strobe-pairs:
	@mkdir -p $(BENCH_TEST_DIR) $(LOGS)
	$(BENCH_TEST_BUILD) $(BENCH_TEST_SOURCES) > $(LOGS)/bench_test_build.log 2>&1 || { tail -20 $(LOGS)/bench_test_build.log; exit 1; }
	$(BENCH_TEST_RUN) > $(LOGS)/strobe_pairs.log 2>&1 || { tail -5 $(LOGS)/strobe_pairs.log; exit 1; }
	@grep -qx 'BENCH PASS' $(LOGS)/strobe_pairs.log && ! grep -q 'BENCH FAIL' $(LOGS)/strobe_pairs.log || \
		{ echo "strobe_pairs gave no BENCH PASS, or a BENCH FAIL"; exit 1; }
	@if $(BENCH_TEST_RUN) +skip_slot=5 > $(LOGS)/strobe_pairs_skip.log 2>&1 && ! grep -q 'BENCH FAIL' $(LOGS)/strobe_pairs_skip.log; then \
		echo "strobe_pairs passed with slot 5 left out"; exit 1; \
	fi
	@grep -m 1 'BENCH FAIL' $(LOGS)/strobe_pairs_skip.log
	@echo "strobe_pairs passed at its channel count and failed with slot 5 left out, as expected"
