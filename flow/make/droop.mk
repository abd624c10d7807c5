# Charge-sharing droop of a core cycle (specification, power grid section) on a record run's export,
# typical SPEF and workload activity, at the run's own power to 0.1 mW. With DROOP_ACTIVITY empty
# the script bounds the switching nets by the power alone.
DROOP_RUN ?= $(SIGNOFF_FULL)
DROOP_DIR ?= $(if $(VARIANT),build/$(VARIANT)/droop,build/decap)
DROOP_ACTIVITY ?= $(DROOP_RUN)/activity/activity.tcl
# Decap cells and their capacitance at typical in fF (scripts/decap_cap.sh)
DROOP_DECAP_CELLS ?= sg13g2_decap_8
DROOP_DECAP_FF ?= 35.5
# Most droop with the decap and the quiet nets, where the design has a limit (C8 compact: C8's
# figure of run r15)
DROOP_MAX_MV ?=

.PHONY: droop test-droop

# The estimate into folder $(1) with the decap capacitances $(2), and the limit where the design has
# one. One shell command, so that test-droop runs it without a sub-make, which a dry run of its
# recipe would run too.
define droop_run
mkdir -p $(1) && \
power=$$(python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["figures"]["power_mw"], 1))' \
	$(DROOP_RUN)/report.json) && \
python3 scripts/decap_droop.py --odb $(DROOP_RUN)/layout/final.odb --spef $(DROOP_RUN)/parasitics/typ_1p20V_25C.spef \
	$(if $(DROOP_ACTIVITY),--activity $(DROOP_ACTIVITY)) --power-mw $$power --macros $(SRAM_MACROS) \
	--decap-cell $(DROOP_DECAP_CELLS) --decap-ff $(2) --work $(1) | tee $(1)/droop.txt && \
if [ -n "$(DROOP_MAX_MV)" ]; then \
	droop=$$(sed -n 's/^droop, decap and the quiet nets: .* = \([0-9][0-9]*\) mV (.*/\1/p' $(1)/droop.txt); \
	test -n "$$droop" || { echo "droop.txt has no figure for the decap and the quiet nets"; exit 1; }; \
	test "$$droop" -le $(DROOP_MAX_MV) || { echo "droop with the decap and the quiet nets $$droop mV, over $(DROOP_MAX_MV) mV"; exit 1; }; \
	echo "droop with the decap and the quiet nets $$droop mV, at most $(DROOP_MAX_MV) mV"; \
fi
endef

droop:
	$(call droop_run,$(DROOP_DIR),$(DROOP_DECAP_FF))

# The limit must fail the same layout with each decap cell counted at half its capacitance
DROOP_HALF_FF = $(foreach ff,$(DROOP_DECAP_FF),$(shell python3 -c 'print($(ff) / 2)'))
test-droop:
	@test -n "$(DROOP_MAX_MV)" || { echo "no droop limit for this design"; exit 1; }
	@mkdir -p $(DROOP_DIR)
	@if ( $(call droop_run,$(DROOP_DIR)/half,$(DROOP_HALF_FF)) ) > $(DROOP_DIR)/test_droop.log 2>&1; then \
		cat $(DROOP_DIR)/test_droop.log; echo "the droop limit passed the decap at half its capacitance"; exit 1; \
	fi
	@grep -m 1 '^droop with the decap and the quiet nets .* over ' $(DROOP_DIR)/test_droop.log && \
		echo "the droop limit failed the decap at half its capacitance, as expected"
