# Sign-off from a clean checkout: the frozen flow to GDS, the kit update ECO on its database, both
# databases' record and release runs, the hand-off views and the own checks, in one make graph. Every
# step runs through scripts/run_step.sh, which starts it only when its memory budget fits beside the
# running steps and writes its wall time, peak resident size, exit status and verdict to the step table.

SIGNOFF_THREADS ?= 6
SIGNOFF_JOBS ?= 4
STEP_MEMORY_GB ?= 40
STEPS_DIR ?= build/steps
STEP_TABLE = $(STEPS_DIR)/steps.tsv
SIGNOFF_FULL := build/signoff/full
SIGNOFF_ECO_CONFIG := signoff/malvern_dvc_eco.toml
SIGNOFF_ECO := build/signoff/eco
export STEP_MEMORY_GB

# Each invocation of make signoff is a session of its own in the step table. A step that passed in an
# earlier session is done while nothing it read has changed (scripts/run_step.sh), so the graph can
# resume in a later session, and a change reruns only the steps that read it.
export STEP_SESSION ?= $(shell date -u +%Y-%m-%dT%H:%MZ)
export STEP_COMMIT ?= $(shell git rev-parse --short=7 HEAD 2> /dev/null || echo none)$(shell \
	git status --porcelain --untracked-files=no 2> /dev/null | grep -q . && echo -modified)

# Arguments: step name, memory budget in GB, 'verdict' for a sign-off run, and what decides whether
# it must run: 'traced' (with a dry run of its make target as the recipe) or a flow build folder.
# A step that shares a file with others, as the sign-off runs share their record, names it with the
# start of its own rows (6th, PATH=PREFIX), and its key takes those rows alone.
step = scripts/run_step.sh --name $(1) --budget-gb $(2) $(if $(3),--verdict) --table $(STEP_TABLE) \
	--log $(STEPS_DIR)/$(1).log --inputs $(or $(4),traced) $(if $(5),--recipe-cmd '$(MAKE) -n -s --no-print-directory $(5)') \
	$(if $(6),--rows '$(6)') --
step_ok = $(STEPS_DIR)/$(1).ok
comma := ,
record_rows = runs/signoff.csv=$(1)$(comma)

# A step that is one make target: name, budget, the target with its variables
make_step = $(call step,$(1),$(2),,,$(3)) $(MAKE) $(3)

# Memory budgets in GB, each the step's peak resident size in run r12 with room
# (runs/r12_clean_signoff.rst). A sign-off run peaked at 28.8 GB, so no two run at once.
SIGNOFF_RUN_GB := 32
SIGNOFF_RELEASE_GB := 32
FLOW_STAGE_GB := 12
KIT_ECO_GB := 14
VIEWS_GB := 8
CHECK_GB := 4
SMALL_GB := 2

RTL_CHECKS := sim4 test-sim4 test-kit-update
FROZEN_CHECKS := check-targets test-check-targets scan-sim scan-sim-routed check-floorplan test-check-floorplan check-sdc
# The tests of the stages after the ECO rounds, each on the stage's own input
STAGE_TESTS := test-clock-sinks test-sram-lead
ECO_CHECKS := check-kit-eco test-check-kit-eco scan-sim-eco
VIEWS_STEPS := views-frozen check-views-frozen test-check-views views-eco check-views-eco

# The long steps first, so that make starts them ahead of the short checks
SIGNOFF_STEPS ?= $(addprefix flow-,$(FLOW_STAGES)) flow-picture signoff-frozen-record kit-eco signoff-eco-record \
	signoff-frozen-release signoff-eco-release $(VIEWS_STEPS) $(FROZEN_CHECKS) $(STAGE_TESTS) $(ECO_CHECKS) $(RTL_CHECKS) \
	test-signoff-steps test-strobe-pairs

.PHONY: signoff signoff-levels signoff-graph signoff-steps stage-times test-signoff-steps

# Every level that make rebuilds, one graph after another, so that no two graphs' steps compete for
# memory or build one file at once. Release 1.0's graph also signs off its kit update ECO
# (malvern_dvc_eco). C8 goes before C8 compact, whose first stage copies revision B's netlist from
# C8's graph. A level that fails does not stop the next one.
SIGNOFF_LEVELS ?= malvern_dvc malvern_dvc_c8 malvern_dvc_c8_compact
LEVEL_VARIANT_malvern_dvc :=
LEVEL_VARIANT_malvern_dvc_c8 := c8
LEVEL_VARIANT_malvern_dvc_c8_compact := c8_compact
# Levels that no graph rebuilds, each listed in signoff/pending; make signoff fails while any stands.
# Revision B's metal-only ECO rewires nets of release 1.1's synthesized netlist by name
# (flow/rev_b_eco.tcl), and the repaired RTL's netlist no longer has them in those roles.
LEVELS_NOT_REBUILT := malvern_dvc_c8b

ifeq ($(VARIANT),)
signoff: signoff-levels
else
signoff: signoff-graph
endif

signoff-levels:
	@echo "make signoff: levels $(SIGNOFF_LEVELS), session $(STEP_SESSION) at $(STEP_COMMIT)"
	@passed=; failed=; \
	for pair in $(foreach level,$(SIGNOFF_LEVELS),$(level):$(LEVEL_VARIANT_$(level))); do \
		level=$${pair%%:*} variant=$${pair#*:}; \
		echo "make signoff: level $$level$${variant:+ (VARIANT=$$variant)}"; \
		if $(MAKE) --no-print-directory signoff-graph $${variant:+VARIANT=$$variant} \
				$(if $(LEVEL_STEPS_ROOT),STEPS_DIR=$(LEVEL_STEPS_ROOT)/$$level); then \
			passed="$$passed $$level"; \
		else \
			failed="$$failed $$level"; \
		fi; \
	done; \
	echo "make signoff: $$(echo $$passed | wc -w) of $(words $(SIGNOFF_LEVELS)) levels passed$${passed:+ ($${passed# })}$${failed:+, failed or open:$$failed}"; \
	$(if $(LEVELS_NOT_REBUILT),echo "make signoff: not rebuilt$(comma) listed in signoff/pending: $(LEVELS_NOT_REBUILT)";) \
	test -z "$$failed" $(if $(LEVELS_NOT_REBUILT),&& false)

# One level's graph. The table lists every step that ran. A step that failed, or that never ran
# because an earlier one failed, fails the graph, and so does a sign-off run that ended SIGNOFF OPEN,
# though the steps after it run.
signoff-graph:
	@mkdir -p $(STEPS_DIR) && rm -rf $(STEPS_DIR)/running $(STEPS_DIR)/*.ok
	@printf 'step\tbudget_gb\tpeak_mib\twall_s\twaited_s\texit\tverdict\tresult\tsession\tcommit\tthis_run\n' > $(STEP_TABLE)
	@echo "make signoff: session $(STEP_SESSION) at $(STEP_COMMIT)"
	@status=0; $(MAKE) -k -j $(SIGNOFF_JOBS) signoff-steps || status=$$?; \
		awk -F '\t' '{printf "%-24s %9s %8s %7s %8s %4s  %-14s %-6s %-18s %-9s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7, \
			$$8, $$9, $$10, $$11}' $(STEP_TABLE); \
		rows=$$(( $$(wc -l < $(STEP_TABLE)) - 1 )); \
		ran=$$(awk -F '\t' 'NR > 1 && $$11 == "ran"' $(STEP_TABLE) | wc -l); \
		failed=$$(awk -F '\t' 'NR > 1 && $$8 != "pass" && $$8 !~ /^open /' $(STEP_TABLE) | wc -l); \
		open=$$(awk -F '\t' 'NR > 1 && $$8 ~ /^open /' $(STEP_TABLE) | wc -l); \
		echo "make signoff: $$rows of $(words $(SIGNOFF_STEPS)) steps done or tried, $$ran ran in this session and" \
			"$$(( rows - ran )) were up to date, $$failed failed, $$open open"; \
		test $$status = 0 && test $$failed = 0 && test $$open = 0 && test $$rows = $(words $(SIGNOFF_STEPS))

signoff-steps: $(foreach name,$(SIGNOFF_STEPS),$(call step_ok,$(name)))

# The flow, a stage at a time; nothing that reads its databases starts before it ends
FLOW_DONE := $(call step_ok,flow-picture)
define flow_step
$(call step_ok,flow-$(1)): $(2)
	$$(call step,flow-$(1),$(FLOW_STAGE_GB),,$(BUILD_DIR)) $$(MAKE) -j1 $(1)
	@touch $$@
endef
$(foreach index,$(shell seq 1 $(words $(FLOW_STAGES))),$(eval $(call flow_step,$(word $(index),$(FLOW_STAGES)),$(if \
	$(filter 1,$(index)),,$(call step_ok,flow-$(word $(shell expr $(index) - 1),$(FLOW_STAGES)))))))

$(call step_ok,flow-picture): $(call step_ok,flow-gds)
	$(call step,flow-picture,$(SMALL_GB),,$(BUILD_DIR)) $(MAKE) -j1 $(BUILD_DIR)/final.png
	@touch $@

# After the flow: the frozen database's record run and the kit update ECO, which do not fit beside each
# other, so the budget admits them one at a time (make starts the record first, as SIGNOFF_STEPS lists
# it first); then the release runs and the ECO's record run in whichever order the budget admits them.
# A release compares its figures with the record, so it follows it. Neither of the first two waits for
# the other in the graph, so that one failing does not hold the other back.
$(call step_ok,signoff-frozen-record): $(FLOW_DONE)
	$(call step,signoff-frozen-record,$(SIGNOFF_RUN_GB),verdict,,,$(call record_rows,malvern_dvc)) \
		signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_FULL) -j $(SIGNOFF_THREADS)
	@touch $@

$(call step_ok,signoff-frozen-release): $(call step_ok,signoff-frozen-record)
	$(call step,signoff-frozen-release,$(SIGNOFF_RELEASE_GB),verdict,,,$(call record_rows,malvern_dvc)) \
		signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_FULL)_release -j $(SIGNOFF_THREADS)
	@touch $@

$(call step_ok,kit-eco): $(FLOW_DONE)
	$(call step,kit-eco,$(KIT_ECO_GB),,$(KIT_ECO_DIR)) $(MAKE) -j1 kit-eco $(KIT_ECO_DIR)/final.png
	@touch $@

$(call step_ok,signoff-eco-record): $(call step_ok,kit-eco)
	$(call step,signoff-eco-record,$(SIGNOFF_RUN_GB),verdict,,,$(call record_rows,malvern_dvc_eco)) \
		signoff run $(SIGNOFF_ECO_CONFIG) --record --out $(SIGNOFF_ECO) -j $(SIGNOFF_THREADS)
	@touch $@

$(call step_ok,signoff-eco-release): $(call step_ok,signoff-eco-record)
	$(call step,signoff-eco-release,$(SIGNOFF_RELEASE_GB),verdict,,,$(call record_rows,malvern_dvc_eco)) \
		signoff run $(SIGNOFF_ECO_CONFIG) --release --out $(SIGNOFF_ECO)_release -j $(SIGNOFF_THREADS)
	@touch $@

# Views of each database, then their checks on them
views_vars = VIEWS_RUN=$(VIEWS_RUN_$(1)) VIEWS_CONFIG=$(VIEWS_CONFIG_$(1)) VIEWS_DIR=build/views/$(1) THREADS=4

$(call step_ok,views-frozen): $(FLOW_DONE)
	$(call make_step,views-frozen,$(VIEWS_GB),-j1 views-set $(call views_vars,frozen))
	@touch $@

$(call step_ok,check-views-frozen): $(call step_ok,views-frozen)
	$(call make_step,check-views-frozen,$(CHECK_GB),-j1 -k check-views-liberty check-views-lef $(call views_vars,frozen))
	@touch $@

$(call step_ok,test-check-views): $(call step_ok,views-frozen)
	$(call make_step,test-check-views,$(CHECK_GB),-j1 test-check-views $(call views_vars,frozen))
	@touch $@

$(call step_ok,views-eco): $(call step_ok,kit-eco)
	$(call make_step,views-eco,$(VIEWS_GB),-j1 views-set $(call views_vars,eco))
	@touch $@

$(call step_ok,check-views-eco): $(call step_ok,views-eco)
	$(call make_step,check-views-eco,$(CHECK_GB),-j1 -k check-views-liberty check-views-lef $(call views_vars,eco))
	@touch $@

# Own checks: on the frozen database after the flow, on the ECO's after the ECO, and on the RTL and
# scripts beside the flow
define check_step
$(call step_ok,$(1)): $(2)
	$$(call make_step,$(1),$(3),-j1 $(1) THREADS=2)
	@touch $$@
endef
$(foreach name,$(FROZEN_CHECKS),$(eval $(call check_step,$(name),$(FLOW_DONE),$(CHECK_GB))))
$(foreach name,$(ECO_CHECKS),$(eval $(call check_step,$(name),$(call step_ok,kit-eco),$(CHECK_GB))))
# The SRAM lead test's step is defined with C8's steps (signoff_c8.mk)
$(eval $(call check_step,test-clock-sinks,$(FLOW_DONE),$(LEAD_TEST_GB)))
$(foreach name,$(RTL_CHECKS),$(eval $(call check_step,$(name),,$(SMALL_GB))))

# The graph's own test runs steps under strace, which a traced process cannot start, so this step is
# not traced: it runs in every invocation and counts as run when it writes into its test folder
$(call step_ok,test-signoff-steps):
	$(call step,test-signoff-steps,$(SMALL_GB),,$(STEPS_TEST_DIR)) $(MAKE) -j1 test-signoff-steps
	@touch $@

# make signoff must fail on a failed step: here a sign-off run whose database is missing, a run whose
# verdict is PARTIAL though it exits 0, a killed step, a step that never runs after a failure, and a
# verdict of OPEN, after which the next step runs
STEPS_TEST_DIR := build/steps_test
STEPS_TEST := step-test-pass step-test-partial step-test-killed step-test-no-database step-test-after-failure \
	step-test-open step-test-after-open

$(call step_ok,step-test-pass):
	$(call step,step-test-pass,$(SMALL_GB)) true
	@touch $@

$(call step_ok,step-test-partial):
	$(call step,step-test-partial,$(SMALL_GB),verdict) \
		signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(STEPS_TEST_DIR)/partial -j 1
	@touch $@

$(call step_ok,step-test-killed):
	$(call step,step-test-killed,$(SMALL_GB)) sh -c 'kill -9 $$$$'
	@touch $@

$(call step_ok,step-test-no-database):
	$(call step,step-test-no-database,$(SMALL_GB),verdict) \
		signoff run $(STEPS_TEST_DIR)/no_database.toml --only parasitics,slack --out $(STEPS_TEST_DIR)/no_database -j 1
	@touch $@

$(call step_ok,step-test-after-failure): $(call step_ok,step-test-no-database)
	$(call step,step-test-after-failure,$(SMALL_GB)) true
	@touch $@

$(call step_ok,step-test-open):
	$(call step,step-test-open,$(SMALL_GB),verdict) sh -c 'echo "SIGNOFF OPEN malvern_dvc (not signed off)"'
	@touch $@

$(call step_ok,step-test-after-open): $(call step_ok,step-test-open)
	$(call step,step-test-after-open,$(SMALL_GB)) true
	@touch $@

# Resuming: a step that passed is not run again until a file it read changes, a failed one always
# is, and a flow stage counts as run only when it writes into its build folder
STEPS_RESUME := step-test-pass step-test-input step-test-flaky step-test-stage step-test-rows

# A step that passes in release 1.0's graph alone, for the levels
$(call step_ok,step-test-variant):
	$(call step,step-test-variant,$(SMALL_GB)) test -z '$(VARIANT)'
	@touch $@

$(call step_ok,step-test-rows):
	$(call step,step-test-rows,$(SMALL_GB),,,,$(STEPS_TEST_DIR)/shared.csv=mine$(comma)) grep '^mine,' $(STEPS_TEST_DIR)/shared.csv
	@touch $@

$(call step_ok,step-test-input):
	$(call step,step-test-input,$(SMALL_GB)) cat $(STEPS_TEST_DIR)/input.txt
	@touch $@

$(call step_ok,step-test-flaky):
	$(call step,step-test-flaky,$(SMALL_GB)) test -f $(STEPS_TEST_DIR)/allowed
	@touch $@

$(call step_ok,step-test-stage):
	$(call step,step-test-stage,$(SMALL_GB),,$(STEPS_TEST_DIR)/stage) \
		sh -c 'if [ -f $(STEPS_TEST_DIR)/stale ]; then rm $(STEPS_TEST_DIR)/stale; date > $(STEPS_TEST_DIR)/stage/product; fi'
	@touch $@

# The test's body is a script: make would execute its sub-makes in the step's dry run
test-signoff-steps:
	scripts/test_signoff_steps.sh $(STEPS_TEST_DIR) $(SIGNOFF_CONFIG) "$(STEPS_TEST)" "$(STEPS_RESUME)"

# Wall time of every flow stage from the metrics files
stage-times:
	@for file in $(BUILD_DIR)/metrics/*.json; do \
		grep -E '"(synth|floorplan|scan|pdn|place|stitch|reset|spares|cts|grt|antenna|drt|eco|eco2|sinks|lead|final)_s"' $$file; \
	done | tr -d ' ",' | sed 's/:/ /'
