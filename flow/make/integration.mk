# Integration notes: pin table and clock arrival of the routed database

INTEGRATION_RUN ?= r10
INTEGRATION_DB ?= $(BUILD_DIR)/final.odb
INTEGRATION_DIR ?= build/integration
INTEGRATION_PINS_RST ?= doc/integration_pins.rst
# Sign-off's SPEF of the database, one file a corner. integration-parasitics extracts it again into
# build/integration/signoff/parasitics, for use before the full sign-off run has written its own.
INTEGRATION_SPEF_DIR ?= build/signoff/full/parasitics
INTEGRATION_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
INTEGRATION_OPENROAD := THREADS=2 openroad -no_init -exit

.PHONY: integration-pins integration-parasitics integration-clocks test-integration-pins test-integration-clocks

integration-pins: $(INTEGRATION_DB)
	@mkdir -p $(INTEGRATION_DIR)
	PIN_TABLE_DB=$< PIN_TABLE_RUN=$(INTEGRATION_RUN) PIN_TABLE_RST=$(INTEGRATION_PINS_RST) \
		$(INTEGRATION_OPENROAD) scripts/integration/pin_table.tcl 2>&1 | tee $(INTEGRATION_DIR)/pin_table.log

integration-parasitics: $(INTEGRATION_DB)
	@mkdir -p $(INTEGRATION_DIR)
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(INTEGRATION_DIR)/signoff -j 2 \
		> $(INTEGRATION_DIR)/parasitics.log 2>&1 || grep -E '^(PASS|FAIL)' $(INTEGRATION_DIR)/parasitics.log
	for corner in $(INTEGRATION_CORNERS); do \
		test -s $(INTEGRATION_DIR)/signoff/parasitics/$${corner#*:}.spef || { echo "no SPEF for $$corner"; exit 1; }; \
	done

# One session a corner
integration-clocks: $(INTEGRATION_DB)
	@mkdir -p $(INTEGRATION_DIR)
	for corner in $(INTEGRATION_CORNERS); do \
		CLOCK_CORNER=$${corner%%:*} CLOCK_DB=$< CLOCK_SDC=constraints/func.sdc \
		CLOCK_SPEF=$(INTEGRATION_SPEF_DIR)/$${corner#*:}.spef CLOCK_REPORT=$(INTEGRATION_DIR)/clock_$${corner%%:*}.txt \
			$(INTEGRATION_OPENROAD) scripts/integration/clock_insertion.tcl > $(INTEGRATION_DIR)/clock_$${corner%%:*}.log 2>&1 \
			|| { tail -3 $(INTEGRATION_DIR)/clock_$${corner%%:*}.log; exit 1; }; \
		cat $(INTEGRATION_DIR)/clock_$${corner%%:*}.txt; \
	done

# Bad inputs: a pin moved off the die's edge, and a SPEF cut short so that half the nets lack parasitics
test-integration-pins: $(INTEGRATION_DB)
	@mkdir -p $(INTEGRATION_DIR)/bad
	PLANT_DB=$< PLANT_OUT=$(INTEGRATION_DIR)/bad/pin_off_edge.odb \
		$(INTEGRATION_OPENROAD) scripts/integration/plant_pin_off_edge.tcl > $(INTEGRATION_DIR)/bad/plant_pins.log 2>&1
	@if PIN_TABLE_DB=$(INTEGRATION_DIR)/bad/pin_off_edge.odb PIN_TABLE_RUN=bad PIN_TABLE_RST=$(INTEGRATION_DIR)/bad/pins.rst \
		$(INTEGRATION_OPENROAD) scripts/integration/pin_table.tcl > $(INTEGRATION_DIR)/bad/pin_table.log 2>&1; then \
		echo "pin_table.tcl wrote a table with a pin off the edge"; exit 1; \
	fi
	grep 'lies on no edge of the die' $(INTEGRATION_DIR)/bad/pin_table.log
	@echo "pin_table.tcl rejected the pin off the edge, as expected"

test-integration-clocks: $(INTEGRATION_DB)
	@mkdir -p $(INTEGRATION_DIR)/bad
	python3 scripts/integration/cut_spef.py $(INTEGRATION_SPEF_DIR)/slow_1p08V_125C.spef $(INTEGRATION_DIR)/bad/cut_slow.spef
	@if CLOCK_CORNER=slow CLOCK_DB=$< CLOCK_SDC=constraints/func.sdc CLOCK_SPEF=$(INTEGRATION_DIR)/bad/cut_slow.spef \
		CLOCK_REPORT=$(INTEGRATION_DIR)/bad/clock_slow.txt \
		$(INTEGRATION_OPENROAD) scripts/integration/clock_insertion.tcl > $(INTEGRATION_DIR)/bad/clock_slow.log 2>&1; then \
		echo "clock_insertion.tcl measured on a SPEF that leaves nets without parasitics"; exit 1; \
	fi
	grep 'drivers with loads are not annotated' $(INTEGRATION_DIR)/bad/clock_slow.log
	@echo "clock_insertion.tcl rejected the short SPEF, as expected"
