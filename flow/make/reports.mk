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

# The global router's congestion map of a stage, routed again as the grt stage routes it, drawn with
# the macros (flow/congestion.tcl, flow/congestion.py)
CONGESTION_STAGE ?= grt
CONGESTION_DB = $(BUILD_DIR)/$(CONGESTION_STAGE).odb
CONGESTION_FILES = CONGESTION_DB=$(CONGESTION_DB) CONGESTION_CSV=$(BUILD_DIR)/reports/congestion_$(CONGESTION_STAGE).csv

.PHONY: congestion-map
congestion-map:
	@test -e $(CONGESTION_DB) || { echo "no database $(CONGESTION_DB)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports $(LOGS)
	$(CONGESTION_FILES) QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/congestion.tcl \
		> $(LOGS)/congestion_$(CONGESTION_STAGE).log 2>&1 || { tail -5 $(LOGS)/congestion_$(CONGESTION_STAGE).log; exit 1; }
	$(CONGESTION_FILES) CONGESTION_PNG=$(BUILD_DIR)/congestion_$(CONGESTION_STAGE).png \
		CONGESTION_REPORT=$(BUILD_DIR)/reports/congestion_$(CONGESTION_STAGE).txt openroad -python -no_init flow/congestion.py
