# Malvern-DVC build

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/flow
THREADS ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

include flow/settings.mk

# A derivative's own settings: make VARIANT=c8
ifeq ($(VARIANT),c8)
include flow/c8.mk
else ifeq ($(VARIANT),c8_compact)
include flow/c8.mk flow/c8_compact.mk
else ifneq ($(VARIANT),)
$(error unknown VARIANT $(VARIANT))
endif

export DESIGN_JSON BUILD_DIR THREADS PLATFORM_DIR SRAM_DIR SRAM_MACROS STDCELL_LIB_SLOW SRAM_LIBS_SLOW
export BANNED_CELLS DONT_USE_CELLS ABC_SCRIPT ABC_PERIOD_PS ADDER_MAP SYNTH_GENERIC_ABC
export TARGET_START_UTILIZATION_PCT TARGET_PLACE_DENSITY
export CORE_UTILIZATION CORE_ASPECT CORE_SIZE_UM MACRO_HALO MACRO_SPACING NORTH_PIN_GAP PIN_SPACING_TRACKS
export PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_SRAM_WIDTH PDN_SRAM_PITCH PDN_SRAM_OFFSET
export SDC_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_GUIDE_PENALTY
export PLACE_TIMING_DRIVEN PLACE_ROUTABILITY_DRIVEN
export FLOW_DIR := $(CURDIR)/flow

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
OPENROAD := openroad -no_init -exit
LOGS := $(BUILD_DIR)/logs

.PHONY: synth floorplan scan pdn place picture ci ci-c8 ci-flow ci-scripts signoff-function signoff-early check-sdc check-floorplan test-check-floorplan test-check-place-density clean-flow FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
pdn: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/placed.odb $(BUILD_DIR)/metrics.json

# A stage reruns only when the content of its inputs or settings changes. Each stage's .inputs file
# holds their hashes and values and is rewritten only when those differ. Each make writes its own
# temporary copy, since several makes can check one stage at once.
define record_inputs
	@mkdir -p $(@D) $(LOGS)
	@new=$@.new.$$$$; { sha256sum $(1); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $$new && \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# A variant that lays out a netlist synthesized elsewhere (SYNTH_NETLIST, made by the target
# SYNTH_NETLIST_TARGET) takes a copy of it and of its synthesis figures
$(BUILD_DIR)/synth.inputs: FORCE $(SYNTH_NETLIST_TARGET)
	$(call record_inputs,$(if $(SYNTH_NETLIST),$(SYNTH_NETLIST) $(SYNTH_NETLIST_METRICS),$(DESIGN_JSON) $(RTL_FILES) \
		flow/synth.tcl flow/abc_delay.script flow/metrics.tcl $(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW)),ABC_SCRIPT \
		ABC_PERIOD_PS ADDER_MAP SYNTH_GENERIC_ABC DONT_USE_CELLS)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	$(if $(SYNTH_NETLIST),mkdir -p $(@D)/metrics && cp $(SYNTH_NETLIST_METRICS) $(@D)/metrics/synth.json && \
		cp $(SYNTH_NETLIST) $@,yosys -q -l $(LOGS)/synth.log -c flow/synth.tcl)

$(BUILD_DIR)/floorplan.inputs: $(BUILD_DIR)/synth.v FORCE
	$(call record_inputs,$< flow/floorplan.tcl flow/kit.tcl flow/units.tcl flow/metrics.tcl $(KIT_VIEWS), \
		CORE_UTILIZATION CORE_ASPECT CORE_SIZE_UM MACRO_HALO MACRO_SPACING NORTH_PIN_GAP PIN_SPACING_TRACKS DONT_USE_CELLS)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD_DIR)/scan.inputs: $(BUILD_DIR)/floorplan.odb FORCE
	$(call record_inputs,$< flow/scan.tcl flow/kit.tcl flow/metrics.tcl $(KIT_VIEWS),)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.inputs
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD_DIR)/pdn.inputs: $(BUILD_DIR)/scan.odb FORCE
	$(call record_inputs,$< flow/pdn.tcl flow/kit.tcl flow/metrics.tcl $(KIT_VIEWS), \
		PDN_STRAP_WIDTH PDN_STRAP_PITCH PDN_STRAP_OFFSET PDN_SRAM_WIDTH PDN_SRAM_PITCH PDN_SRAM_OFFSET)

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/pdn.log

# A design that places some channels again inside their columns names them in PLACE_COLUMNS
$(BUILD_DIR)/place.inputs: $(BUILD_DIR)/pdn.odb FORCE
	$(call record_inputs,$< flow/place.tcl$(if $(PLACE_COLUMNS), flow/place_columns.tcl) flow/kit.tcl flow/units.tcl \
		flow/metrics.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(KIT_VIEWS), \
		MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_GUIDE_PENALTY PLACE_TIMING_DRIVEN \
		PLACE_ROUTABILITY_DRIVEN BANNED_CELLS DONT_USE_CELLS $(if $(PLACE_COLUMNS),PLACE_COLUMNS))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/place.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	$(if $(PLACE_COLUMNS),PLACE_COLUMNS='$(PLACE_COLUMNS)' $(OPENROAD) flow/place_columns.tcl 2>&1 | tee $(LOGS)/place_columns.log)

STAGES := synth floorplan scan pdn place
$(BUILD_DIR)/metrics.json: $(foreach stage,$(STAGES),$(BUILD_DIR)/metrics/$(stage).json)
	echo 'source flow/metrics.tcl; merge_metrics {$(STAGES)}' | tclsh

# Both modes' constraints on the placed design: no unmatched name, no unconstrained endpoint
check-sdc: $(BUILD_DIR)/placed.odb
	for mode in func shift; do \
		CHECK_PLACED=$(BUILD_DIR)/placed.odb CHECK_SDC=constraints/$$mode.sdc \
			$(OPENROAD) flow/check_sdc.tcl 2>&1 | tee $(LOGS)/check_sdc_$$mode.log || exit 1; \
	done

# Floorplan targets, held on the floorplan and the placed design. An item listed in signoff/pending
# under the sign-off configuration's name (NAME.check-floorplan.ITEM) is reported open.
CHECK_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
check-floorplan: $(BUILD_DIR)/placed.odb
	CHECK_NAME=$(CHECK_NAME) CHECK_PENDING=signoff/pending CHECK_FLOORPLAN=$(BUILD_DIR)/floorplan.odb \
		CHECK_PLACED=$(BUILD_DIR)/placed.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The same check must fail on a floorplan that breaks its targets
test-check-floorplan:
	@mkdir -p $(LOGS)
	@if CHECK_FLOORPLAN=tests/cases/floorplan_bad.def CHECK_PLACED=tests/cases/floorplan_bad.def \
		$(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a floorplan that breaks its targets"; exit 1; \
	else \
		grep '^FAIL' $(LOGS)/check_floorplan_bad.log && echo "check_floorplan rejected the bad floorplan, as expected"; \
	fi
	@grep '^FAIL' $(LOGS)/check_floorplan_bad.log | awk '{print "bad.check-floorplan." $$2 "  listed miss"}' \
		> $(LOGS)/check_floorplan_listed.pending
	@if ! CHECK_NAME=bad CHECK_PENDING=$(LOGS)/check_floorplan_listed.pending CHECK_FLOORPLAN=tests/cases/floorplan_bad.def \
		CHECK_PLACED=tests/cases/floorplan_bad.def $(OPENROAD) flow/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_listed.log 2>&1 || grep -q '^FAIL' $(LOGS)/check_floorplan_listed.log || \
		test $$(grep -c '^OPEN' $(LOGS)/check_floorplan_listed.log) != $$(wc -l < $(LOGS)/check_floorplan_listed.pending); then \
		echo "check_floorplan did not report every listed miss as open"; exit 1; \
	fi
	@echo "check_floorplan reported the $$(grep -c '^OPEN' $(LOGS)/check_floorplan_listed.log) listed misses open and passed"
	@printf 'bad.check-floorplan.band_depth  listed, but it passes\n' > $(LOGS)/check_floorplan_stale.pending
	@if CHECK_NAME=bad CHECK_PENDING=$(LOGS)/check_floorplan_stale.pending CHECK_FLOORPLAN=tests/cases/floorplan_bad.def \
		CHECK_PLACED=tests/cases/floorplan_bad.def $(OPENROAD) flow/check_floorplan.tcl \
		> $(LOGS)/check_floorplan_stale.log 2>&1 || ! grep -q '^FAIL band_depth .*passes but listed' $(LOGS)/check_floorplan_stale.log; then \
		echo "check_floorplan accepted a pending row for an item that passes"; exit 1; \
	fi
	@echo "check_floorplan rejected a pending row for an item that passes, as expected"

# The density check must fail C8's 0.60 on a placed design whose cells take more of the free rows
# (design review F1), with the setting and its target alike so that only the share decides
test-check-place-density: $(BUILD_DIR)/placed.odb
	@mkdir -p $(LOGS)
	@if PLACE_DENSITY=0.60 TARGET_PLACE_DENSITY=0.60 CHECK_FLOORPLAN=$(BUILD_DIR)/floorplan.odb CHECK_PLACED=$< \
		$(OPENROAD) flow/check_floorplan.tcl > $(LOGS)/check_place_density_bad.log 2>&1; then \
		echo "check_floorplan passed a density of 0.60"; exit 1; \
	fi
	@grep -E '^FAIL place_density ' $(LOGS)/check_place_density_bad.log && \
		echo "check_floorplan rejected a density of 0.60, as expected"

# Layout picture of the placed design, cells coloured by unit
picture: $(BUILD_DIR)/placed.png

$(BUILD_DIR)/placed.png: $(BUILD_DIR)/placed.odb flow/picture.py
	PICTURE_DB=$< PICTURE_PNG=$@ openroad -python -no_init flow/picture.py

# The same picture of the finished database
$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.odb flow/picture.py
	PICTURE_DB=$< PICTURE_PNG=$@ openroad -python -no_init flow/picture.py

ci-flow: check-sdc check-floorplan test-check-floorplan

# Sign-off checks that CI runs: the bench, coverage and mutants on the RTL, and the constraints and
# taps on the placed design. Each run has its own folder, since a run empties it.
SIGNOFF_CONFIG := signoff/malvern_dvc.toml
SIGNOFF_OUT ?= build/signoff

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(THREADS)

signoff-early: $(BUILD_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/placed.odb --out $(SIGNOFF_OUT)/early -j $(THREADS)

ci: signoff-function ci-flow signoff-early ci-scripts ci-c8
	@echo "5 passed, 0 failed"

# The derivative's function sign-off at 8 channels: bench, coverage and mutants
ci-c8:
	$(MAKE) VARIANT=c8 signoff-function

# Own scripts that need no routed database: the four-state simulation, the scan shift simulation, the
# kit update script and make signoff's step table, each with the bad input that it must reject
ci-scripts: stitch
	$(MAKE) sim4 test-sim4 scan-sim test-kit-update test-signoff-steps

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

.DELETE_ON_ERROR:

# Clock tree and global routing
export CTS_MAX_FANOUT CTS_INPUT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS CTS_ROOT_BUFFER CTS_TRUNK_NDR
export SRAM_CLOCK_LEAD SRAM_CLOCK_BUFFER SRAM_READ_CLOCK_INVERTER SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT GRT_LAYER_ADJUSTMENTS
export SLEW_MARGIN CAP_MARGIN

.PHONY: cts grt
cts: $(BUILD_DIR)/cts.odb
grt: $(BUILD_DIR)/grt.odb

$(BUILD_DIR)/cts.inputs: $(CTS_INPUT) FORCE
	$(call record_inputs,$< flow/cts.tcl flow/kit.tcl flow/rc.tcl flow/metrics.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(KIT_VIEWS) \
		$(if $(CTS_BALANCE),flow/cts_balance.tcl), \
		CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUFFERS CTS_ROOT_BUFFER CTS_TRUNK_NDR CTS_MAX_FANOUT \
		SRAM_CLOCK_LEAD SRAM_CLOCK_BUFFER SRAM_READ_CLOCK_INVERTER SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT \
		MACRO_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER BANNED_CELLS DONT_USE_CELLS $(if $(CTS_BALANCE),$(CTS_BALANCE_SETTINGS)))

# A design that sets CTS_BALANCE delays its gated branches between the tree and the repair
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.inputs
	CTS_STEP=tree $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	$(if $(CTS_BALANCE),$(OPENROAD) flow/cts_balance.tcl 2>&1 | tee -a $(LOGS)/cts.log)
	CTS_STEP=repair $(OPENROAD) flow/cts.tcl 2>&1 | tee -a $(LOGS)/cts.log

$(BUILD_DIR)/grt.inputs: $(BUILD_DIR)/cts.odb FORCE
	$(call record_inputs,$< flow/grt.tcl flow/kit.tcl flow/rc.tcl flow/metrics.tcl $(SDC_FILE) /opt/signoff/sdc.tcl $(KIT_VIEWS), \
		GRT_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT \
		SLEW_MARGIN CAP_MARGIN BANNED_CELLS DONT_USE_CELLS)

$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.inputs
	$(OPENROAD) flow/grt.tcl 2>&1 | tee $(LOGS)/grt.log

# Later stages and the project's own checks, a file each
include $(sort $(wildcard flow/make/*.mk))
