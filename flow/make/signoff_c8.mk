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

# Revision B's synthesis and its bench test (C8 compact lays out revision B's netlist)
$(eval $(call check_step,rev-b-synth,$(call step_ok,flow-synth),$(CHECK_GB)))
$(eval $(call check_step,test-rev-b-bench,,$(CHECK_GB)))
