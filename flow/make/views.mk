# Hand-off views of a routed run, and their own checks

# Each set of views comes from a run folder holding final.odb and final.gds, and its SPEF from its own
# sign-off configuration: the kit update ECO's names the updated rules
VIEWS_SETS := frozen eco
VIEWS_RUN_frozen := build/flow
VIEWS_CONFIG_frozen := $(SIGNOFF_CONFIG)
VIEWS_RUN_eco := build/eco
VIEWS_CONFIG_eco := signoff/malvern_dvc_eco.toml

# The set that views-set and the checks work on
VIEWS_RUN ?= $(VIEWS_RUN_frozen)
VIEWS_CONFIG ?= $(VIEWS_CONFIG_frozen)
VIEWS_DIR ?= build/views/frozen
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DB = $(VIEWS_RUN)/final.odb
VIEWS_LOGS = $(VIEWS_WORK)/logs

# Sign-off's corners; the kit corner is the first word of each
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES := func shift
views_kit_corner = $(firstword $(subst _, ,$(1)))

# Sign-off's own extraction of the database by default. Another folder of SPEF files named by corner
# serves only for trying the recipe on an unrouted database.
VIEWS_SPEF_DIR ?= $(VIEWS_WORK)/signoff/parasitics

VIEWS_NETLISTS = $(VIEWS_DIR)/malvern_dvc.v $(VIEWS_DIR)/malvern_dvc_pg.v
VIEWS_LEF = $(VIEWS_DIR)/malvern_dvc.lef
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/malvern_dvc_$(mode).sdc)
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/malvern_dvc_$(corner).spef)
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/malvern_dvc_$(corner).lib)
VIEWS_SIGNOFF_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/signoff/parasitics/$(corner).spef)

.PHONY: views views-set check-views check-views-liberty check-views-lef test-check-views \
	test-check-views-liberty test-check-views-lef $(addprefix views-,$(VIEWS_SETS)) \
	$(addprefix check-views-,$(VIEWS_SETS))

views: $(addprefix views-,$(VIEWS_SETS))

$(addprefix views-,$(VIEWS_SETS)): views-%:
	$(MAKE) views-set VIEWS_RUN=$(VIEWS_RUN_$*) VIEWS_CONFIG=$(VIEWS_CONFIG_$*) VIEWS_DIR=build/views/$*

views-set: $(VIEWS_DIR)/malvern_dvc.gds $(VIEWS_NETLISTS) $(VIEWS_LEF) $(VIEWS_SDC) $(VIEWS_SPEF) $(VIEWS_LIBS)

check-views: $(addprefix check-views-,$(VIEWS_SETS))

$(addprefix check-views-,$(VIEWS_SETS)): check-views-%:
	$(MAKE) -k check-views-liberty check-views-lef VIEWS_RUN=$(VIEWS_RUN_$*) VIEWS_CONFIG=$(VIEWS_CONFIG_$*) \
		VIEWS_DIR=build/views/$*

test-check-views: test-check-views-liberty test-check-views-lef

# GDS as the run streamed it
$(VIEWS_DIR)/malvern_dvc.gds: $(VIEWS_RUN)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Netlists and the LEF abstract, which must carry the TopMetal1 supply pins
$(VIEWS_NETLISTS) $(VIEWS_LEF) &: $(VIEWS_DB) flow/views/abstract.tcl flow/kit.tcl
	@mkdir -p $(VIEWS_LOGS)
	ABSTRACT_DB=$(VIEWS_DB) ABSTRACT_OUT=$(VIEWS_DIR) $(OPENROAD) flow/views/abstract.tcl 2>&1 | tee $(VIEWS_LOGS)/abstract.log

# Each mode's SDC as numbers, and a copy without driving cells for the models and their check
$(VIEWS_DIR)/malvern_dvc_%.sdc $(VIEWS_WORK)/%_no_driver.sdc: constraints/%.sdc /opt/signoff/sdc.tcl $(VIEWS_DB) \
		flow/views/sdc.tcl flow/kit.tcl
	@mkdir -p $(VIEWS_LOGS)
	SDC_DB=$(VIEWS_DB) SDC_MODE_FILE=$< SDC_OUT=$(VIEWS_DIR)/malvern_dvc_$*.sdc SDC_MODEL_OUT=$(VIEWS_WORK)/$*_no_driver.sdc \
		$(OPENROAD) flow/views/sdc.tcl 2>&1 | tee $(VIEWS_LOGS)/sdc_$*.log

# Sign-off's extraction of the database: the project's configuration naming this run's files, and the
# parasitics check alone. Its verdict is printed, and its SPEF files must exist.
$(VIEWS_WORK)/views_signoff.toml: $(VIEWS_CONFIG) $(VIEWS_DB)
	@mkdir -p $(@D)
	sed -e 's|^odb = .*|odb = "$(VIEWS_DB)"|' -e 's|^gds = .*|gds = "$(VIEWS_RUN)/final.gds"|' $< > $@
	test $$(grep -c '^\(odb\|gds\) = "$(VIEWS_RUN)/final\.' $@) = 2

$(VIEWS_SIGNOFF_SPEF) &: $(VIEWS_WORK)/views_signoff.toml
	@mkdir -p $(VIEWS_LOGS)
	signoff run $< --only parasitics --out $(VIEWS_WORK)/signoff -j $(THREADS) > $(VIEWS_LOGS)/signoff.log 2>&1 || true
	grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $(VIEWS_LOGS)/signoff.log
	for spef in $(VIEWS_SIGNOFF_SPEF); do test -s $$spef || { echo "no sign-off SPEF $$spef"; exit 1; }; done

$(VIEWS_DIR)/malvern_dvc_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	cp $< $@

# Timing models, one corner per session
$(VIEWS_DIR)/malvern_dvc_%.lib: $(VIEWS_DIR)/malvern_dvc_%.spef $(VIEWS_WORK)/func_no_driver.sdc $(VIEWS_DB) \
		flow/views/timing_model.tcl flow/kit.tcl
	KIT_CORNERS=$(call views_kit_corner,$*) MODEL_DB=$(VIEWS_DB) MODEL_SPEF=$< MODEL_SDC=$(VIEWS_WORK)/func_no_driver.sdc \
		MODEL_LIBRARY=malvern_dvc_$* MODEL_LIB=$@ $(OPENROAD) flow/views/timing_model.tcl 2>&1 | tee $(VIEWS_LOGS)/model_$*.log

# Port figures of the flat block and of each model, by corner
$(VIEWS_WORK)/figures_flat_%.txt: $(VIEWS_DIR)/malvern_dvc_%.spef $(VIEWS_WORK)/func_no_driver.sdc $(VIEWS_DB) \
		flow/views/port_figures.tcl flow/kit.tcl
	KIT_CORNERS=$(call views_kit_corner,$*) FIGURES_SOURCE=flat FIGURES_DB=$(VIEWS_DB) FIGURES_SPEF=$< \
		FIGURES_SDC=$(VIEWS_WORK)/func_no_driver.sdc FIGURES_OUT=$@ \
		$(OPENROAD) flow/views/port_figures.tcl 2>&1 | tee $(VIEWS_LOGS)/figures_flat_$*.log

# Arguments: sign-off corner, Liberty file, figures file
views_model_figures = KIT_CORNERS=$(call views_kit_corner,$(1)) FIGURES_SOURCE=model FIGURES_LIB=$(2) \
	FIGURES_LEF=$(VIEWS_LEF) FIGURES_NETLIST=$(VIEWS_DIR)/malvern_dvc.v FIGURES_SDC=$(VIEWS_WORK)/func_no_driver.sdc \
	FIGURES_OUT=$(3) $(OPENROAD) flow/views/port_figures.tcl

$(VIEWS_WORK)/figures_model_%.txt: $(VIEWS_DIR)/malvern_dvc_%.lib $(VIEWS_LEF) $(VIEWS_NETLISTS) \
		$(VIEWS_WORK)/func_no_driver.sdc flow/views/port_figures.tcl flow/kit.tcl
	@mkdir -p $(VIEWS_LOGS)
	$(call views_model_figures,$*,$<,$@) 2>&1 | tee $(VIEWS_LOGS)/figures_model_$*.log

# Check 1: each model against flat timing of the database on its port paths. The setup and hold
# figures are write_timing_model's own sums copied as scalars, so they agree to the Liberty's rounding.
# Clock-to-output is read back from a table over load, interpolated between its axis points around the
# 20 fF port load, and came within 1.0 ps on run r07's final database with sign-off's SPEF. 10 ps leaves
# room for that, and still fails a model written with the SDC's driving cells (0.18 ns off there) or
# at another corner.
VIEWS_LIBERTY_TOLERANCE_PS := 10
views_compare = python3 flow/views/compare_figures.py --flat $(1) --model $(2) --tolerance-ps $(VIEWS_LIBERTY_TOLERANCE_PS)

check-views-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/figures_flat_$(corner).txt \
		$(VIEWS_WORK)/figures_model_$(corner).txt)
	@status=0; for corner in $(VIEWS_CORNERS); do \
		$(call views_compare,$(VIEWS_WORK)/figures_flat_$$corner.txt,$(VIEWS_WORK)/figures_model_$$corner.txt) \
			2>&1 | tee $(VIEWS_LOGS)/check_liberty_$$corner.log || status=1; \
	done; exit $$status

# Check 2: the LEF's pins against the database's block pins
check-views-lef: $(VIEWS_LEF) $(VIEWS_DB) flow/views/check_lef.tcl
	@mkdir -p $(VIEWS_LOGS)
	CHECK_LEF=$(VIEWS_LEF) CHECK_DB=$(VIEWS_DB) $(OPENROAD) flow/views/check_lef.tcl 2>&1 | tee $(VIEWS_LOGS)/check_lef.log

# Check 1 must fail on slow-corner models with a setup arc removed, an output's arcs removed, a setup
# figure 50 ps off, and a table that does not parse
VIEWS_TESTS = $(VIEWS_WORK)/tests
VIEWS_TEST_CORNER := slow_1p08V_125C

test-check-views-liberty: $(VIEWS_WORK)/figures_flat_$(VIEWS_TEST_CORNER).txt $(VIEWS_DIR)/malvern_dvc_$(VIEWS_TEST_CORNER).lib \
		$(VIEWS_LEF) $(VIEWS_NETLISTS) tests/views/plant_liberty_faults.py
	@rm -rf $(VIEWS_TESTS)/liberty && mkdir -p $(VIEWS_TESTS)/liberty
	python3 tests/views/plant_liberty_faults.py $(VIEWS_DIR)/malvern_dvc_$(VIEWS_TEST_CORNER).lib $(VIEWS_TESTS)/liberty
	@while IFS='	' read -r fault expected; do \
		planted=$(VIEWS_TESTS)/liberty/$$fault; \
		if $(call views_model_figures,$(VIEWS_TEST_CORNER),$$planted.lib,$$planted.txt) > $$planted.log 2>&1 && \
			$(call views_compare,$(VIEWS_WORK)/figures_flat_$(VIEWS_TEST_CORNER).txt,$$planted.txt) >> $$planted.log 2>&1; then \
			echo "check 1 passed the model with $$fault"; exit 1; \
		fi; \
		grep -F -- "$$expected" $$planted.log || { echo "check 1 failed $$fault, but not with '$$expected'"; exit 1; }; \
	done < $(VIEWS_TESTS)/liberty/expected.tsv
	@test $$(wc -l < $(VIEWS_TESTS)/liberty/expected.tsv) -ge 4
	@echo "check 1 rejected every planted Liberty fault, as expected"

# Check 2 must fail on a LEF with a pin left out, a pin moved by one track and the VDD pin left out
test-check-views-lef: $(VIEWS_LEF) $(VIEWS_DB) flow/views/check_lef.tcl tests/views/plant_lef_faults.py
	@mkdir -p $(VIEWS_TESTS)
	python3 tests/views/plant_lef_faults.py $(VIEWS_LEF) $(VIEWS_TESTS)/lef_faults.lef
	@if CHECK_LEF=$(VIEWS_TESTS)/lef_faults.lef CHECK_DB=$(VIEWS_DB) $(OPENROAD) flow/views/check_lef.tcl \
		> $(VIEWS_TESTS)/check_lef_faults.log 2>&1; then \
		echo "check 2 passed a LEF with planted faults"; exit 1; \
	fi
	@for expected in 'pin apb_psel is missing' 'pin smp_a\[0\] moved' 'pin VDD is missing'; do \
		grep "^FAIL $$expected" $(VIEWS_TESTS)/check_lef_faults.log || \
			{ echo "check 2 missed the planted fault: $$expected"; exit 1; }; \
	done
	@echo "check 2 rejected every planted LEF fault, as expected"
