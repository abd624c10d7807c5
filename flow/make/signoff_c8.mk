# Sign-off runs and views of a derivative built in one make graph (make signoff VARIANT=c8): the
# record run, then the release run, which compares its figures with the record

$(call step_ok,signoff-record): $(FLOW_DONE)
	$(call step,signoff-record,$(SIGNOFF_RUN_GB),verdict,,,$(call record_rows,malvern_dvc_c8)) \
		signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_FULL) -j $(SIGNOFF_THREADS)
	@touch $@

$(call step_ok,signoff-release): $(call step_ok,signoff-record)
	$(call step,signoff-release,$(SIGNOFF_RELEASE_GB),verdict,,,$(call record_rows,malvern_dvc_c8)) \
		signoff run $(SIGNOFF_CONFIG) --release --out $(SIGNOFF_FULL)_release -j $(SIGNOFF_THREADS)
	@touch $@

$(call step_ok,views-c8): $(FLOW_DONE)
	$(call make_step,views-c8,$(VIEWS_GB),-j1 views-set $(call views_vars,c8))
	@touch $@

$(call step_ok,check-views-c8): $(call step_ok,views-c8)
	$(call make_step,check-views-c8,$(CHECK_GB),-j1 -k check-views-liberty check-views-lef $(call views_vars,c8))
	@touch $@

# The bench's strobe_pairs run with its bad input (both designs), and the SRAM clock lead stage's own
# test (a derivative that runs the stage); the lead test extracts the routed design, as a flow stage does
$(eval $(call check_step,test-strobe-pairs,,$(CHECK_GB)))
$(eval $(call check_step,test-sram-lead,$(FLOW_DONE),$(LEAD_TEST_GB)))

# Revision B of C8 in the same graph: the patched RTL's synthesis, the metal-only ECO on the rebuilt
# database, its record and release runs, views and own checks. Release 1.1's rebuilt GDS is compared
# with run r15's digests on every layer.
VIEWS_RUN_c8b := build/c8b/flow
VIEWS_CONFIG_c8b := signoff/malvern_dvc_c8b.toml
REV_B_SIGNOFF := build/c8b/signoff/full
REV_B_DONE := $(call step_ok,flow-rev-b)

$(eval $(call check_step,check-gds-layers,$(FLOW_DONE),$(CHECK_GB)))
$(eval $(call check_step,test-check-gds-layers,$(FLOW_DONE),$(CHECK_GB)))
$(eval $(call check_step,rev-b-synth,$(call step_ok,flow-synth),$(CHECK_GB)))
$(eval $(call check_step,test-rev-b-bench,,$(CHECK_GB)))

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
