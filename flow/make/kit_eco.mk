# Kit update ECO on release 1.0's routed database (the graph's build/flow/final.odb), in its own
# build folder

KIT_ECO_DIR := build/eco
KIT_ECO_CONFIG := signoff/malvern_dvc_eco.toml
KIT_ECO_THREADS := 8
KIT_ECO_CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# The frozen database is named by its absolute path, so that make takes it as it stands and never
# walks the flow's stages from here: run 'make gds' first.
KIT_ECO_START = $(CURDIR)/$(BUILD_DIR)/final.odb

# Repair margins on sign-off's extraction with the updated rules
KIT_ECO_SETUP_MARGIN := 0.05
KIT_ECO_HOLD_MARGIN := 0.03
KIT_ECO_MAX_BUFFER_PERCENT := 2
KIT_ECO_ROUNDS := 6
KIT_ECO_ANTENNA_ROUNDS := 3
# A buffer beside the driver of every net that comes within this share (percent) of a slew or
# capacitance limit at any corner, among the pins listed nearest their limits
KIT_ECO_ELECTRICAL_MARGIN := 5
KIT_ECO_ELECTRICAL_PINS := 2000
KIT_ECO_ELECTRICAL_BUFFER := sg13g2_buf_8

# Highest share of the start's instances that the ECO may change
KIT_ECO_MAX_SHARE := 0.05

.PHONY: kit-eco kit-eco-signoff check-kit-eco test-check-kit-eco
kit-eco: $(KIT_ECO_DIR)/final.gds

$(KIT_ECO_START):
	@echo "no frozen database $@: run 'make gds' first"; exit 1

# Sign-off's extraction of the start with the updated rules: the ECO's configuration with the frozen
# database in place of the ECO's. Slack and electrical give the figures before the ECO; the run's
# verdict is not used here, but its SPEF files must exist.
$(KIT_ECO_DIR)/start.toml: $(KIT_ECO_CONFIG) $(KIT_ECO_START) | kit-update
	@mkdir -p $(@D)
	sed -e 's|^odb = .*|odb = "$(KIT_ECO_START)"|' -e 's|^gds = .*|gds = "$(KIT_ECO_START:.odb=.gds)"|' $< > $@
	test $$(grep -c '^\(odb = "$(KIT_ECO_START)"\|gds = "$(KIT_ECO_START:.odb=.gds)"\)$$' $@) = 2
	signoff validate $@

KIT_ECO_SPEF_FILES := $(foreach corner,$(KIT_ECO_CORNER_NAMES),$(KIT_ECO_DIR)/start_signoff/parasitics/$(corner).spef)

$(KIT_ECO_SPEF_FILES) &: $(KIT_ECO_DIR)/start.toml
	signoff run $< --only parasitics,slack,electrical --out $(KIT_ECO_DIR)/start_signoff -j $(KIT_ECO_THREADS) \
		> $(KIT_ECO_DIR)/start_signoff.log 2>&1 || grep -E '^(PASS|FAIL)' $(KIT_ECO_DIR)/start_signoff.log
	for spef in $(KIT_ECO_SPEF_FILES); do test -s $$spef || { echo "no sign-off SPEF $$spef"; exit 1; }; done

$(KIT_ECO_DIR)/final.odb $(KIT_ECO_DIR)/final.def &: $(KIT_ECO_SPEF_FILES) eco/kit_eco.tcl flow/eco_repair.tcl
	KIT_CORNERS="slow typ fast" THREADS=$(KIT_ECO_THREADS) KIT_ECO_DIR=$(KIT_ECO_DIR) KIT_ECO_START=$(KIT_ECO_START) \
	KIT_ECO_SPEF_DIR=$(KIT_ECO_DIR)/start_signoff/parasitics KIT_ECO_BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt \
	KIT_ECO_SET_RC=$(KIT_UPDATE_DIR)/setRC.tcl KIT_ECO_SETUP_MARGIN=$(KIT_ECO_SETUP_MARGIN) \
	KIT_ECO_HOLD_MARGIN=$(KIT_ECO_HOLD_MARGIN) KIT_ECO_MAX_BUFFER_PERCENT=$(KIT_ECO_MAX_BUFFER_PERCENT) \
	KIT_ECO_ROUNDS=$(KIT_ECO_ROUNDS) KIT_ECO_ANTENNA_ROUNDS=$(KIT_ECO_ANTENNA_ROUNDS) \
	KIT_ECO_ELECTRICAL_MARGIN=$(KIT_ECO_ELECTRICAL_MARGIN) KIT_ECO_ELECTRICAL_PINS=$(KIT_ECO_ELECTRICAL_PINS) \
	KIT_ECO_ELECTRICAL_BUFFER=$(KIT_ECO_ELECTRICAL_BUFFER) \
		$(OPENROAD) eco/kit_eco.tcl 2>&1 | tee $(KIT_ECO_DIR)/kit_eco.log

# flow/gds.py reads its DEF from and writes its GDS to BUILD_DIR
$(KIT_ECO_DIR)/final.gds: $(KIT_ECO_DIR)/final.def flow/gds.py
	BUILD_DIR=$(KIT_ECO_DIR) klayout -b -r flow/gds.py 2>&1 | tee $(KIT_ECO_DIR)/gds.log

$(KIT_ECO_DIR)/final.png: $(KIT_ECO_DIR)/final.odb flow/picture.py
	PICTURE_DB=$< PICTURE_PNG=$@ openroad -python -no_init flow/picture.py

# Sign-off's timing and frozen checks on the ECO's database; the full run is separate
kit-eco-signoff: $(KIT_ECO_DIR)/final.gds
	signoff run $(KIT_ECO_CONFIG) --only parasitics,slack,electrical,frozen --out build/signoff/eco_partial \
		-j $(KIT_ECO_THREADS) 2>&1 | tee $(KIT_ECO_DIR)/eco_partial.log

# Own checks on the ECO's database: no banned cell, the changed-instance share, the power grid's wires
kit_eco_check = CHECK_START=$(KIT_ECO_START) CHECK_ECO=$(1) CHECK_BANNED=$(KIT_UPDATE_DIR)/banned_cells.txt \
	CHECK_MAX_SHARE=$(KIT_ECO_MAX_SHARE) CHECK_CONFIG=$(or $(2),$(KIT_ECO_CONFIG)) openroad -python -no_init eco/check_eco.py

check-kit-eco: $(KIT_ECO_DIR)/final.odb
	$(call kit_eco_check,$<) 2>&1 | tee $(KIT_ECO_DIR)/check_eco.log

# The same checks on bad copies of the ECO's database, each of which must fail its own item
KIT_ECO_TESTS := $(KIT_ECO_DIR)/tests

# Arguments: bad copy, the item that must fail, and a configuration in place of the ECO's
define kit_eco_rejects
	@if $(call kit_eco_check,$(KIT_ECO_TESTS)/$(1).odb,$(3)) > $(KIT_ECO_TESTS)/$(1).log 2>&1; then \
		echo "check_eco passed the bad copy $(1)"; exit 1; \
	fi
	@grep -H '^FAIL $(2) ' $(KIT_ECO_TESTS)/$(1).log || \
		{ echo "check_eco did not fail $(2) on $(1):"; tail -20 $(KIT_ECO_TESTS)/$(1).log; exit 1; }
	@test "$$(grep -c '^FAIL' $(KIT_ECO_TESTS)/$(1).log)" = 1 || \
		{ echo "check_eco failed more than $(2) on $(1)"; grep '^FAIL' $(KIT_ECO_TESTS)/$(1).log; exit 1; }
endef

test-check-kit-eco: $(KIT_ECO_DIR)/final.odb
	@rm -rf $(KIT_ECO_TESTS) && mkdir -p $(KIT_ECO_TESTS)
	PLANT_ECO=$< PLANT_OUT=$(KIT_ECO_TESTS) openroad -python -no_init tests/eco/plant_eco_faults.py \
		> $(KIT_ECO_TESTS)/plant.log 2>&1 || { cat $(KIT_ECO_TESTS)/plant.log; exit 1; }
	$(call kit_eco_rejects,banned,banned_cells)
	$(call kit_eco_rejects,moved,changed_share)
	$(call kit_eco_rejects,strap,grid_VDD)
	sed 's|^\(value = ".*/ *\)\([0-9]*\)\.0"$$|\1\21.0"|' $(KIT_ECO_CONFIG) > $(KIT_ECO_TESTS)/divisor.toml
	! cmp -s $(KIT_ECO_CONFIG) $(KIT_ECO_TESTS)/divisor.toml
	ln -sf $(CURDIR)/$< $(KIT_ECO_TESTS)/divisor.odb
	$(call kit_eco_rejects,divisor,share_divisor,$(KIT_ECO_TESTS)/divisor.toml)
	@echo "check_eco rejected every bad copy, as expected"
