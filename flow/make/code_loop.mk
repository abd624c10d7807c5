# Code loop runs of the six-channel bench (+test=code_loop), outside the sign-off runs

CODE_LOOP_DIR := build/code_loop
CODE_LOOP_DESIGN := design.json
CODE_LOOP_RATES := 7FF0_0000
# A grid that stands still against the chips, outside the specification's range (Update arithmetic,
# step 5): run and reported, but not judged
CODE_LOOP_LIMIT_RATES := 7FFF_0000
CODE_LOOP_SEEDS := 1 2 3
CODE_LOOP_KK1 := 13
CODE_LOOP_KK2 := 20
CODE_LOOP_TIMEOUT := 600

# Built as the sign-off bench is, with the kit's SRAM models and the design's files and defines
CODE_LOOP_DEFINES = $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1])).get("defines") or {}; \
	print(" ".join(f"-D{name}={value}" for name, value in defines.items()))' $(CODE_LOOP_DESIGN))
CODE_LOOP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(CODE_LOOP_DESIGN))
CODE_LOOP_PERIOD = $(shell python3 -c 'import json, sys; \
	print("%g" % json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(CODE_LOOP_DESIGN))
CODE_LOOP_MODELS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v scripts/sim4/sg13g2_slgcp_1.v
CODE_LOOP_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(CODE_LOOP_DEFINES) --x-initial unique \
	--x-assign unique --Mdir $(CODE_LOOP_DIR)/obj --top-module malvern_dvc_tb -o bench -j 4 -Itb -Imodel -Irtl \
	$(CODE_LOOP_MODELS) $(CODE_LOOP_RTL) model/dvc_model.sv tb/malvern_dvc_tb.sv

# A run passes only on BENCH PASS with exit 0 and the bench's echo of the rate word and shifts it
# was given, so that a bench that ignored +code_rate= could not pass the 7FFF_0000 runs at the
# workload's rate
.PHONY: test-code-loop-rates

test-code-loop-rates:
	@rm -rf $(CODE_LOOP_DIR) && mkdir -p $(CODE_LOOP_DIR)
	@$(CODE_LOOP_BUILD) > $(CODE_LOOP_DIR)/build.log 2>&1 || \
		{ tail -20 $(CODE_LOOP_DIR)/build.log; echo "the code loop bench does not build, so no run was made"; exit 1; }
	@runs=0; failed=0; \
	for rate in $(CODE_LOOP_RATES) $(CODE_LOOP_LIMIT_RATES); do \
		for seed in $(CODE_LOOP_SEEDS); do \
			word=$${rate//_/}; log=$(CODE_LOOP_DIR)/code_loop_$${word}_seed$$seed.log; runs=$$((runs + 1)); \
			timeout $(CODE_LOOP_TIMEOUT) $(CODE_LOOP_DIR)/obj/bench +verilator+seed+1 +test=code_loop +seed=$$seed \
				+period_ns=$(CODE_LOOP_PERIOD) +code_rate=$$word +kk1=$(CODE_LOOP_KK1) +kk2=$(CODE_LOOP_KK2) > $$log 2>&1; \
			status=$$?; verdict=FAIL; \
			if grep -qs '^BENCH FAIL' $$log; then \
				summary=$$(grep -m 1 '^BENCH FAIL' $$log | sed 's/^BENCH FAIL //; s/ (test .*//'); \
			elif [ $$status = 124 ]; then summary="timed out after $(CODE_LOOP_TIMEOUT) s"; \
			elif [ ! -s $$log ]; then summary="no log, exit $$status"; \
			elif ! grep -qx 'BENCH PASS' $$log; then summary="no BENCH PASS or BENCH FAIL line, exit $$status"; \
			elif [ $$status != 0 ]; then summary="BENCH PASS, but exit $$status"; \
			elif ! grep -qixF "code loop rate word 0x$$word, kk1 $(CODE_LOOP_KK1) kk2 $(CODE_LOOP_KK2)" $$log; then \
				summary="BENCH PASS, but the bench did not take the rate word and shifts"; \
			elif ! grep -q '^code loop kk1 ' $$log; then summary="BENCH PASS, but no code loop summary"; \
			else verdict=PASS; summary=$$(grep -m 1 '^code loop kk1 ' $$log); fi; \
			case " $(CODE_LOOP_LIMIT_RATES) " in *" $$rate "*) \
				runs=$$((runs - 1)); echo "$$rate seed $$seed: $$verdict, $$summary (outside the specification, not judged)"; \
				continue;; esac; \
			[ $$verdict = PASS ] || failed=$$((failed + 1)); \
			echo "$$rate seed $$seed: $$verdict, $$summary"; \
		done; \
	done; \
	echo "code loop rates: $$((runs - failed)) of $$runs judged runs passed, $$failed failed (logs in $(CODE_LOOP_DIR))"; \
	test $$failed = 0
