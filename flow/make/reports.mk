# Reports that judge a stage's database before the next stage starts

# Strip crossings: the hub's broadcasts into each channel and each channel's bus_data into the loop
# processor, worst setup slack at slow. Ideal clocks before the tree, propagated after it; placement
# estimates, or the SPEF given. The database is taken as it stands: the report never rebuilds it.
STRIP_STAGE ?= grt
STRIP_DB = $(BUILD_DIR)/$(if $(filter place,$(STRIP_STAGE)),placed,$(STRIP_STAGE)).odb
STRIP_REPORT = $(BUILD_DIR)/reports/strip_$(STRIP_STAGE).txt
STRIP_SPEF ?=

.PHONY: strip-report
strip-report:
	@test -e $(STRIP_DB) || { echo "no database $(STRIP_DB)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports $(LOGS)
	STRIP_DB=$(STRIP_DB) STRIP_REPORT=$(STRIP_REPORT) STRIP_SPEF=$(STRIP_SPEF) \
		STRIP_PROPAGATED=$(if $(filter place stitch reset spares,$(STRIP_STAGE)),0,1) \
		$(OPENROAD) flow/strip_report.tcl 2>&1 | tee $(LOGS)/strip_$(STRIP_STAGE).log
