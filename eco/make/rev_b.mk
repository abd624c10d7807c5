# Not part of the build: runs at commit 0e37678 with its original commands, kept as release 1.2's record
# There this file is flow/make/rev_b.mk, and flow/c8.mk and flow/make/signoff_c8.mk hold the parts at its end.

# Revision B of C8: the metal-only ECO on release 1.1's rebuilt database (make VARIANT=c8 rev-b)

REV_B_DIR ?= build/c8b/flow
REV_B_START ?= $(BUILD_DIR)/final.odb
REV_B_FILL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
REV_B_CLOCK_LEAVES := clknet_*_leaf_apb_clk_regs
REV_B_RESET_LEAVES := reset_tree_apb_rst_sync_n_*
REV_B_MAX_FANOUT := 8
# Sign-off's clock-pin slew limit is 150 ps at typical; the stage judges the worst corner's slew
REV_B_MAX_CLOCK_SLEW_NS := 0.150
# Hold of the new paths at fast before routing, with room for the routed wires
REV_B_HOLD_MARGIN_NS := 0.05
REV_B_SETTINGS := REV_B_FILL_LAYERS REV_B_CLOCK_LEAVES REV_B_RESET_LEAVES REV_B_MAX_FANOUT REV_B_MAX_CLOCK_SLEW_NS \
	REV_B_HOLD_MARGIN_NS DRT_END_ITER MIN_ROUTING_LAYER MAX_ROUTING_LAYER SPARE_PREFIX THREADS
export REV_B_DIR REV_B_FILL_LAYERS REV_B_CLOCK_LEAVES REV_B_RESET_LEAVES REV_B_MAX_FANOUT REV_B_MAX_CLOCK_SLEW_NS \
	REV_B_HOLD_MARGIN_NS
REV_B_LOGS := $(REV_B_DIR)/logs
REV_B_SCRIPTS := flow/rev_b_eco.tcl flow/eco_repair.tcl flow/kit.tcl flow/rc.tcl flow/metrics.tcl scripts/spef_without_nets.py \
	$(SDC_FILE) $(KIT_VIEWS) $(TYP_VIEWS)
# Every session writes its metrics into the revision's own folder
REV_B_ENV = BUILD_DIR=$(REV_B_DIR) REV_B_FILL_RULES=$(REV_B_DIR)/fill_rules.json
REV_B_OPENROAD = $(REV_B_ENV) KIT_CORNERS="$(ECO_CORNERS)" $(OPENROAD) flow/rev_b_eco.tcl

.PHONY: rev-b rev-b-report
rev-b: $(REV_B_DIR)/final.gds $(REV_B_DIR)/final.png $(REV_B_DIR)/eco.png $(REV_B_DIR)/report.txt

$(REV_B_DIR)/start.inputs $(REV_B_DIR)/final.inputs: override THREADS = $(ROUTE_THREADS)

# The start's own extraction, in a session of its own
$(REV_B_DIR)/start.inputs: $(REV_B_START) FORCE
	$(call record_inputs,$< flow/rev_b_eco.tcl $(KIT_VIEWS),)

$(REV_B_DIR)/start.spef: $(REV_B_DIR)/start.inputs
	@mkdir -p $(REV_B_LOGS)
	REV_B_PHASE=extract REV_B_INPUT=$(REV_B_START) REV_B_SPEF=$@ $(REV_B_ENV) KIT_CORNERS=slow $(OPENROAD) flow/rev_b_eco.tcl \
		> $(REV_B_LOGS)/start_extract.log 2>&1 || { tail -5 $(REV_B_LOGS)/start_extract.log; exit 1; }

# Fill rules of Metal1 to Metal5 alone, so that TopMetal1's fill stays as it is
# (route.mk, read after this file, makes the flow's own rules)
$(REV_B_DIR)/fill_rules.json: $(BUILD_DIR)/fill_rules.json
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
		rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name in sys.argv[3:]}; \
		assert sorted(rules["layers"]) == sorted(sys.argv[3:]), rules["layers"].keys(); \
		json.dump(rules, open(sys.argv[2], "w"), indent=1)' $< $@ $(REV_B_FILL_LAYERS)

$(REV_B_DIR)/final.inputs: $(REV_B_START) $(REV_B_DIR)/start.spef $(REV_B_DIR)/fill_rules.json FORCE
	$(call record_inputs,$(REV_B_START) $(REV_B_DIR)/start.spef $(REV_B_DIR)/fill_rules.json $(REV_B_SCRIPTS),$(REV_B_SETTINGS))

# The ECO; a broken limit of the new paths stops it before routing
$(REV_B_DIR)/final.odb: $(REV_B_DIR)/final.inputs
	@mkdir -p $(REV_B_LOGS)
	rm -f $@
	REV_B_PHASE=eco REV_B_INPUT=$(REV_B_START) REV_B_SPEF=$(REV_B_DIR)/start.spef $(REV_B_OPENROAD) \
		2>&1 | tee $(REV_B_LOGS)/eco.log

$(REV_B_DIR)/final.def: $(REV_B_DIR)/final.odb

$(REV_B_DIR)/final.gds: $(REV_B_DIR)/final.odb flow/gds.py
	BUILD_DIR=$(REV_B_DIR) klayout -b -r flow/gds.py 2>&1 | tee $(REV_B_LOGS)/gds.log

$(REV_B_DIR)/final.png: $(REV_B_DIR)/final.odb flow/picture.py
	PICTURE_DB=$< PICTURE_PNG=$@ openroad -python -no_init flow/picture.py

# Close-up of the change around u_apb: the spares taken in red, the new nets' wires in blue
REV_B_PICTURE_WINDOW_UM := 2300 60 2720 340
$(REV_B_DIR)/eco.png: $(REV_B_DIR)/final.odb flow/picture.py
	grep '^eco_' $(REV_B_DIR)/rev_b_nets.txt > $(REV_B_DIR)/eco_nets.txt
	PICTURE_DB=$< PICTURE_PNG=$@ PICTURE_WIDTH=1000 PICTURE_WINDOW_UM='$(REV_B_PICTURE_WINDOW_UM)' \
		PICTURE_MARK=$(REV_B_DIR)/rev_b_used.txt PICTURE_NETS=$(REV_B_DIR)/eco_nets.txt openroad -python -no_init flow/picture.py

# The new paths again on the routed wires' own extraction
$(REV_B_DIR)/final.spef: $(REV_B_DIR)/final.odb
	REV_B_PHASE=extract REV_B_INPUT=$< REV_B_SPEF=$@ $(REV_B_ENV) KIT_CORNERS=slow $(OPENROAD) flow/rev_b_eco.tcl \
		> $(REV_B_LOGS)/final_extract.log 2>&1 || { tail -5 $(REV_B_LOGS)/final_extract.log; exit 1; }

$(REV_B_DIR)/report.txt: $(REV_B_DIR)/final.spef
	REV_B_PHASE=report REV_B_INPUT=$(REV_B_DIR)/final.odb REV_B_SPEF=$< $(REV_B_OPENROAD) \
		2>&1 | tee $(REV_B_LOGS)/report.log > $@.new && mv $@.new $@

rev-b-report: $(REV_B_DIR)/report.txt

# Own checks of revision B
.PHONY: check-rev-b-layers test-check-rev-b-layers check-rev-b-spares test-check-rev-b-spares scan-sim-rev-b \
	check-rev-b-targets test-check-rev-b-targets rev-b-targets-reference
REV_B_GDS_LAYERS = GDS_LAYERS_GDS=$(REV_B_DIR)/final.gds GDS_LAYERS_DIR=$(REV_B_DIR)/gds_layers

# Base layers against release 1.1's digests (run r15's GDS), and the same check on a copy of
# revision B's GDS with one cell moved
check-rev-b-layers: $(REV_B_DIR)/final.gds
	$(MAKE) check-gds-layers $(REV_B_GDS_LAYERS) GDS_LAYERS_CLASS=base

test-check-rev-b-layers: $(REV_B_DIR)/final.gds
	$(MAKE) test-check-gds-layers $(REV_B_GDS_LAYERS)

# Spares used and left by group, against C8's chains
REV_B_USED := $(REV_B_DIR)/rev_b_used.txt
check-rev-b-spares: $(REV_B_DIR)/final.odb
	@mkdir -p $(REV_B_LOGS)
	CHECK_DB=$< CHECK_CHAINS=$(SPARES_CHAINS) CHECK_SPARES_USED=$(REV_B_USED) \
		$(OPENROAD) flow/check_spares.tcl 2>&1 | tee $(REV_B_LOGS)/check_spares.log

# The planted faults on revision B's database, with its used spares named, must each still fail
REV_B_SPARES_TESTS := $(REV_B_DIR)/spares_faults
test-check-rev-b-spares: $(REV_B_DIR)/final.odb
	@mkdir -p $(REV_B_LOGS) $(REV_B_SPARES_TESTS)
	PLANT_DB=$< PLANT_CHAINS=$(SPARES_CHAINS) PLANT_OUT=$(REV_B_SPARES_TESTS) \
		$(OPENROAD) tests/spares/plant_spare_faults.tcl > $(REV_B_LOGS)/plant_spare_faults.log 2>&1
	@if CHECK_DB=$(REV_B_SPARES_TESTS)/spares_bad.odb CHECK_CHAINS=$(REV_B_SPARES_TESTS)/scan_chains_bad.txt \
		CHECK_SPARES_USED=$(REV_B_USED) $(OPENROAD) flow/check_spares.tcl > $(REV_B_LOGS)/check_spares_bad.log 2>&1; then \
		echo "check_spares passed a database with planted faults"; exit 1; \
	fi
	@for item in $(PLANTED_SPARES); do \
		grep -E "^FAIL $$item +-?[0-9]" $(REV_B_LOGS)/check_spares_bad.log || \
			{ echo "check_spares missed the planted $$item fault"; exit 1; }; \
	done
	@{ cat $(REV_B_USED); sed -n '1s/_[a-z0-9]*_[0-9]*$$/_buf_0/p' $(REV_B_USED); } > $(REV_B_SPARES_TESTS)/used_bad.txt
	! cmp -s $(REV_B_USED) $(REV_B_SPARES_TESTS)/used_bad.txt
	@if CHECK_DB=$< CHECK_CHAINS=$(SPARES_CHAINS) CHECK_SPARES_USED=$(REV_B_SPARES_TESTS)/used_bad.txt \
		$(OPENROAD) flow/check_spares.tcl > $(REV_B_LOGS)/check_spares_used_bad.log 2>&1; then \
		echo "check_spares passed a spare listed as used that is still tied"; exit 1; \
	fi
	grep -E '^FAIL spare_used +[0-9]+ used, [1-9][0-9]* faults' $(REV_B_LOGS)/check_spares_used_bad.log
	@echo "check_spares rejected every planted fault on revision B, as expected"

# Shift through the 8 chains of the routed netlist, at the three clock offsets
scan-sim-rev-b: $(REV_B_DIR)/final.odb scripts/scan_sim/netlist.tcl
	@mkdir -p $(REV_B_DIR)/scan_sim $(REV_B_LOGS)
	SCAN_SIM_DB=$< SCAN_SIM_NETLIST=$(REV_B_DIR)/scan_sim/routed.v $(OPENROAD) scripts/scan_sim/netlist.tcl \
		> $(REV_B_LOGS)/scan_netlist.log 2>&1
	scripts/scan_sim/simulate.sh $(REV_B_DIR)/scan_sim/routed.v $(SCAN_CHAINS) $(REV_B_DIR)/scan_sim/routed 0 6 15

# Clock items against run r15's: every target still met, and no figure moved more than the tolerance.
# The reference holds the item lines of check_targets on run r15's database.
REV_B_TARGETS_REFERENCE := eco/release_1.1_targets.txt
REV_B_TARGETS_TOLERANCE_NS := 0.020
check-rev-b-targets: $(REV_B_DIR)/final.odb
	@mkdir -p $(REV_B_LOGS)
	$(TARGET_SETTINGS) CHECK_FLOORPLAN=$(BUILD_DIR)/floorplan.odb CHECK_DB=$< \
		$(OPENROAD) flow/check_targets.tcl > $(REV_B_LOGS)/check_targets.log 2>&1 || \
		{ grep '^FAIL' $(REV_B_LOGS)/check_targets.log; exit 1; }
	python3 scripts/compare_targets.py $(REV_B_TARGETS_REFERENCE) $(REV_B_LOGS)/check_targets.log \
		$(REV_B_TARGETS_TOLERANCE_NS) | tee $(REV_B_LOGS)/compare_targets.log

# The comparison must fail on a log with one insertion moved by twice the tolerance
test-check-rev-b-targets: check-rev-b-targets
	sed '0,/^PASS clock_insertion core_clk /s/ \([0-9]*\.[0-9]*\) ns latest/ 9.999 ns latest/' $(REV_B_LOGS)/check_targets.log \
		> $(REV_B_LOGS)/check_targets_moved.log
	! cmp -s $(REV_B_LOGS)/check_targets.log $(REV_B_LOGS)/check_targets_moved.log
	@if python3 scripts/compare_targets.py $(REV_B_TARGETS_REFERENCE) $(REV_B_LOGS)/check_targets_moved.log \
		$(REV_B_TARGETS_TOLERANCE_NS) > $(REV_B_LOGS)/compare_targets_moved.log; then \
		echo "compare_targets passed a moved insertion"; exit 1; \
	fi
	grep '^FAIL clock_insertion core_clk ' $(REV_B_LOGS)/compare_targets_moved.log

rev-b-targets-reference:
	{ echo "# Generated by make VARIANT=c8 rev-b-targets-reference: the item lines of check_targets on run r15's final.odb"; \
		grep -E '^(PASS|FAIL) ' $(LOGS)/check_targets.log; } > $(REV_B_TARGETS_REFERENCE)

# Steps of C8's make signoff (make signoff VARIANT=c8): the ECO, its record and release runs, views and
# own checks, after revision B's synthesis and bench test
REV_B_CHECKS := check-rev-b-layers test-check-rev-b-layers check-rev-b-spares test-check-rev-b-spares scan-sim-rev-b \
	check-rev-b-targets test-check-rev-b-targets
REV_B_STEPS := rev-b-synth test-rev-b-bench flow-rev-b signoff-rev-b-record signoff-rev-b-release views-c8b check-views-c8b \
	$(REV_B_CHECKS)
SIGNOFF_STEPS := $(addprefix flow-,$(FLOW_STAGES)) flow-picture signoff-record signoff-release \
	views-c8 check-views-c8 $(FROZEN_CHECKS) test-sram-lead $(RTL_CHECKS) test-strobe-pairs \
	check-gds-layers test-check-gds-layers $(REV_B_STEPS)

VIEWS_RUN_c8b := build/c8b/flow
VIEWS_CONFIG_c8b := signoff/malvern_dvc_c8b.toml
REV_B_SIGNOFF := build/c8b/signoff/full
REV_B_DONE := $(call step_ok,flow-rev-b)

$(REV_B_DONE): $(FLOW_DONE)
	$(call step,flow-rev-b,$(FLOW_STAGE_GB),,$(REV_B_DIR)) $(MAKE) -j1 rev-b
	@touch $@

$(call step_ok,signoff-rev-b-record): $(REV_B_DONE) $(call step_ok,rev-b-synth)
	$(call step,signoff-rev-b-record,$(SIGNOFF_RUN_GB),verdict,,,$(call record_rows,malvern_dvc_c8b)) \
		signoff run $(VIEWS_CONFIG_c8b) --record --out $(REV_B_SIGNOFF) -j $(SIGNOFF_THREADS)
	@touch $@

$(call step_ok,signoff-rev-b-release): $(call step_ok,signoff-rev-b-record)
	$(call step,signoff-rev-b-release,$(SIGNOFF_RELEASE_GB),verdict,,,$(call record_rows,malvern_dvc_c8b)) \
		signoff run $(VIEWS_CONFIG_c8b) --release --out $(REV_B_SIGNOFF)_release -j $(SIGNOFF_THREADS)
	@touch $@

$(call step_ok,views-c8b): $(REV_B_DONE) $(call step_ok,rev-b-synth)
	$(call make_step,views-c8b,$(VIEWS_GB),-j1 views-set $(call views_vars,c8b))
	@touch $@

$(call step_ok,check-views-c8b): $(call step_ok,views-c8b)
	$(call make_step,check-views-c8b,$(CHECK_GB),-j1 -k check-views-liberty check-views-lef $(call views_vars,c8b))
	@touch $@

# test-check-rev-b-targets makes check-rev-b-targets first and reads its log, so the two steps run one
# after the other: side by side, two makes wrote that log at once and the comparison read it half written
$(foreach name,$(filter-out test-check-rev-b-targets,$(REV_B_CHECKS)),$(eval $(call check_step,$(name),$(REV_B_DONE),$(CHECK_GB))))
$(eval $(call check_step,test-check-rev-b-targets,$(call step_ok,check-rev-b-targets),$(CHECK_GB)))
