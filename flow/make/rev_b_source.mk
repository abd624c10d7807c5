# Revision B of C8 (release 1.2): its patched sources and their synthesis, beside C8's own

REV_B_SOURCE_ROOT := build/c8b
REV_B_SOURCE_DIR := $(REV_B_SOURCE_ROOT)/src
REV_B_SOURCE_PATCH := eco/rev_b.patch
REV_B_SOURCE_DESIGN := design_c8b.json
REV_B_SYNTH_DIR := $(REV_B_SOURCE_ROOT)/synth
REV_B_SOURCE_FILES = $(shell find rtl tb model -type f | LC_ALL=C sort)
REV_B_SOURCE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(REV_B_SOURCE_DESIGN))

.PHONY: rev-b-source rev-b-synth
rev-b-source: $(REV_B_SOURCE_ROOT)/src.made
rev-b-synth: $(REV_B_SYNTH_DIR)/synth.v

# Arguments: folder, patches in the order they apply. The copy is made afresh and patched in a
# temporary folder, so that a failed patch never leaves a half-patched tree under the copy's name.
# Fuzz is refused, and a hunk that lands at an offset fails too, because a metal-layer revision
# must match the released sources line for line.
define rev_b_source_copy
	rm -rf $(1) $(1).new && mkdir -p $(1).new
	cp -r rtl tb model $(1).new/
	@for patch in $(2); do \
		echo "applying $$patch"; \
		patch -d $(1).new -p1 --forward --no-backup-if-mismatch --fuzz=0 < $$patch > $(1).patch.log 2>&1; \
		status=$$?; cat $(1).patch.log; \
		if [ $$status != 0 ] || grep -q '^Hunk' $(1).patch.log; then \
			echo "$$patch does not apply exactly to rtl/, tb/ and model/"; exit 1; \
		fi; \
	done
	mv $(1).new $(1)
endef

# The copy follows the content of the sources and the patch, not their dates
$(REV_B_SOURCE_ROOT)/src.inputs: LOGS := $(REV_B_SOURCE_ROOT)/logs
$(REV_B_SOURCE_ROOT)/src.inputs: FORCE
	$(call record_inputs,$(REV_B_SOURCE_FILES) $(REV_B_SOURCE_PATCH),)

$(REV_B_SOURCE_ROOT)/src.made: $(REV_B_SOURCE_ROOT)/src.inputs
	$(call rev_b_source_copy,$(REV_B_SOURCE_DIR),$(REV_B_SOURCE_PATCH))
	touch $@

# C8's synthesis settings and script on the patched copy. The synthesis of build/c8/flow is no
# prerequisite here, so that this rule never rebuilds release 1.1's netlist.
$(REV_B_SYNTH_DIR)/synth.inputs: LOGS := $(REV_B_SYNTH_DIR)/logs
$(REV_B_SYNTH_DIR)/synth.inputs: $(REV_B_SOURCE_ROOT)/src.made FORCE | $(C8_KIT_STAMP)
	@test "$(VARIANT)" = c8 || { echo "rev-b-synth takes C8's settings: run make VARIANT=c8"; exit 1; }
	$(call record_inputs,$(REV_B_SOURCE_DESIGN) $(REV_B_SOURCE_RTL) flow/synth.tcl flow/abc_delay.script \
		flow/metrics.tcl $(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW),ABC_SCRIPT ABC_PERIOD_PS ADDER_MAP SYNTH_GENERIC_ABC DONT_USE_CELLS)

# Registers then take release 1.1's instance names, where they drive a net of the same name, so
# that equivalence pairs them (scripts/align_registers.py).
$(REV_B_SYNTH_DIR)/raw/synth.v: $(REV_B_SYNTH_DIR)/synth.inputs
	@mkdir -p $(@D)/logs
	DESIGN_JSON=$(REV_B_SOURCE_DESIGN) BUILD_DIR=$(@D) yosys -q -l $(@D)/logs/synth.log -c flow/synth.tcl

$(REV_B_SYNTH_DIR)/synth.v: $(REV_B_SYNTH_DIR)/raw/synth.v $(BUILD_DIR)/synth.v scripts/align_registers.py
	python3 scripts/align_registers.py $(BUILD_DIR)/synth.v $< $@.new && mv $@.new $@

# The banks run on revision B and on a bad copy of it without the mask term in irq. The bad copy
# must fail at a mask step: every run reads ID first, so a failure there would show nothing.
REV_B_BAD_SOURCE_DIR := $(REV_B_SOURCE_ROOT)/bad_src
REV_B_BAD_SOURCE_PATCH := eco/rev_b_no_mask.patch
REV_B_BENCH_DIR := $(REV_B_SOURCE_ROOT)/bench_test
REV_B_BENCH_DEFINES = $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1])).get("defines") or {}; \
	print(" ".join(f"-D{name}={value}" for name, value in defines.items()))' $(REV_B_SOURCE_DESIGN))
REV_B_BENCH_RUN = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(*[run for run in design["bench"]["plusargs"] if "+test=banks " in run + " "], \
	"+period_ns=%g" % design["clocks"][0]["period_ns"])' $(REV_B_SOURCE_DESIGN))
REV_B_BENCH_MODELS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v scripts/sim4/sg13g2_slgcp_1.v

# Arguments: source folder, name. Built with the sign-off bench's Verilator options.
define rev_b_bench
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(REV_B_BENCH_DEFINES) --x-initial unique \
		--x-assign unique --Mdir $(REV_B_BENCH_DIR)/$(2) --top-module malvern_dvc_tb -o bench -j 4 \
		-I$(1)/tb -I$(1)/model -I$(1)/rtl $(REV_B_BENCH_MODELS) $(patsubst $(REV_B_SOURCE_DIR)/%,$(1)/%,$(REV_B_SOURCE_RTL)) \
		$(1)/model/dvc_model.sv $(1)/tb/malvern_dvc_tb.sv > $(REV_B_BENCH_DIR)/$(2)_build.log 2>&1 || \
		{ tail -20 $(REV_B_BENCH_DIR)/$(2)_build.log; exit 1; }
	timeout 600 $(REV_B_BENCH_DIR)/$(2)/bench +verilator+seed+1 $(REV_B_BENCH_RUN) > $(REV_B_BENCH_DIR)/$(2)_banks.log 2>&1; \
		echo "$(2) copy, $(REV_B_BENCH_RUN): exit $$?"
endef

.PHONY: test-rev-b-bench
test-rev-b-bench: $(REV_B_SOURCE_ROOT)/src.made
	@test -n "$(REV_B_BENCH_RUN)" || { echo "no banks run in $(REV_B_SOURCE_DESIGN)"; exit 1; }
	$(call rev_b_source_copy,$(REV_B_BAD_SOURCE_DIR),$(REV_B_SOURCE_PATCH) $(REV_B_BAD_SOURCE_PATCH))
	@rm -rf $(REV_B_BENCH_DIR) && mkdir -p $(REV_B_BENCH_DIR)
	$(call rev_b_bench,$(REV_B_SOURCE_DIR),good)
	$(call rev_b_bench,$(REV_B_BAD_SOURCE_DIR),bad)
	@grep -qx 'BENCH PASS' $(REV_B_BENCH_DIR)/good_banks.log && ! grep -q 'BENCH FAIL' $(REV_B_BENCH_DIR)/good_banks.log || \
		{ echo "the banks run fails on revision B:"; tail -5 $(REV_B_BENCH_DIR)/good_banks.log; exit 1; }
	@grep -m 1 'BENCH FAIL' $(REV_B_BENCH_DIR)/bad_banks.log || \
		{ echo "the banks run passes on revision B without its mask term"; exit 1; }
	@grep -m 1 'BENCH FAIL' $(REV_B_BENCH_DIR)/bad_banks.log | grep -q '^BENCH FAIL mask step: irq ' || \
		{ echo "the banks run fails on the bad copy, but not at a mask step"; exit 1; }
	@echo "the banks run passed on revision B and failed at a mask step without the mask term, as expected"
