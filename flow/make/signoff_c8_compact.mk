# make signoff VARIANT=c8_compact: the compact layout's flow, its record and release runs, views and
# own checks, in a graph of its own beside C8's

ifeq ($(VARIANT),c8_compact)

COMPACT_SIGNOFF := build/c8_compact/signoff/full
VIEWS_RUN_c8_compact := build/c8_compact/flow
VIEWS_CONFIG_c8_compact := $(SIGNOFF_CONFIG)

$(call step_ok,signoff-compact-record): $(FLOW_DONE)
	$(call step,signoff-compact-record,$(SIGNOFF_RUN_GB),verdict,,,$(call record_rows,malvern_dvc_c8_compact)) \
		signoff run $(SIGNOFF_CONFIG) --record --out $(COMPACT_SIGNOFF) -j $(SIGNOFF_THREADS)
	@touch $@

$(call step_ok,signoff-compact-release): $(call step_ok,signoff-compact-record)
	$(call step,signoff-compact-release,$(SIGNOFF_RELEASE_GB),verdict,,,$(call record_rows,malvern_dvc_c8_compact)) \
		signoff run $(SIGNOFF_CONFIG) --release --out $(COMPACT_SIGNOFF)_release -j $(SIGNOFF_THREADS)
	@touch $@

# Charge-sharing droop on the record run's export, against C8's figure
$(foreach name,droop test-droop,$(eval $(call check_step,$(name),$(call step_ok,signoff-compact-record),$(CHECK_GB))))

# The wires of the nets that the record run's extraction cut (flow/make/net_wires.mk)
$(eval $(call check_step,check-net-wires,$(call step_ok,signoff-compact-record),$(CHECK_GB)))
$(eval $(call check_step,test-check-net-wires,$(call step_ok,check-net-wires),$(CHECK_GB)))

$(call step_ok,views-c8-compact): $(FLOW_DONE)
	$(call make_step,views-c8-compact,$(VIEWS_GB),-j1 views-set $(call views_vars,c8_compact))
	@touch $@

$(call step_ok,check-views-c8-compact): $(call step_ok,views-c8-compact)
	$(call make_step,check-views-c8-compact,$(CHECK_GB),-j1 -k check-views-liberty check-views-lef $(call views_vars,c8_compact))
	@touch $@

# The RTL checks read revision B's patched copy, which the first stage makes
$(foreach name,$(RTL_CHECKS) test-strobe-pairs,$(eval $(call step_ok,$(name)): $(call step_ok,flow-synth)))

endif
