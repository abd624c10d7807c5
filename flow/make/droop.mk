# Charge-sharing droop of a core cycle (specification, power grid section) on a record run's export,
# typical SPEF and workload activity, at the run's own power to 0.1 mW. With DROOP_ACTIVITY empty
# the script bounds the switching nets by the power alone.
DROOP_RUN ?= $(SIGNOFF_FULL)
DROOP_DIR ?= $(if $(VARIANT),build/$(VARIANT)/droop,build/decap)
DROOP_ACTIVITY ?= $(DROOP_RUN)/activity/activity.tcl

.PHONY: droop
droop:
	@mkdir -p $(DROOP_DIR)
	power=$$(python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["figures"]["power_mw"], 1))' \
		$(DROOP_RUN)/report.json) && \
	python3 scripts/decap_droop.py --odb $(DROOP_RUN)/layout/final.odb --spef $(DROOP_RUN)/parasitics/typ_1p20V_25C.spef \
		$(if $(DROOP_ACTIVITY),--activity $(DROOP_ACTIVITY)) --power-mw $$power --macros $(SRAM_MACROS) \
		--work $(DROOP_DIR) | tee $(DROOP_DIR)/droop.txt
