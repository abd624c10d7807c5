# Kit update, made from the installed kit at build time and never committed

KIT_UPDATE_DIR ?= build/kit_update
KIT_UPDATE_LIBS := $(STDCELL_LIB_SLOW) $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_RULES := $(KIT_DIR)/IHP_rcx_patterns.rules
KIT_SET_RC := $(KIT_DIR)/setRC.tcl
KIT_UPDATE_RULES := $(KIT_UPDATE_DIR)/IHP_rcx_patterns.rules

# Arguments: Liberty files, rules, setRC, banned cells, output folder
kit_update = python3 flow/kit_update.py $(foreach lib,$(1),--liberty $(lib)) \
	--tech-lef $(KIT_DIR)/lef/sg13g2_tech.lef --rules $(2) --setrc $(3) --banned "$(4)" --out $(5)

.PHONY: kit-update test-kit-update kit-update-timing kit-update-base-timing

# Made once for every make that reads it, since sign-off runs read the rules while others start
KIT_UPDATE_FILES := $(KIT_UPDATE_DIR)/banned_cells.txt $(KIT_UPDATE_RULES) $(KIT_UPDATE_DIR)/setRC.tcl
kit-update: $(KIT_UPDATE_FILES)

# The updated kit as a platform folder, for a design built on it from the start: the installed
# platform with the update's placement RC and extraction rules in place of its own
KIT_UPDATED_PLATFORM := $(KIT_UPDATE_DIR)/platform
KIT_UPDATED_STAMP := $(KIT_UPDATED_PLATFORM)/made
$(KIT_UPDATED_STAMP): $(KIT_UPDATE_FILES)
	rm -rf $(KIT_UPDATED_PLATFORM) && mkdir -p $(KIT_UPDATED_PLATFORM)
	for entry in $(KIT_DIR)/*; do ln -s $$entry $(KIT_UPDATED_PLATFORM)/; done
	rm $(KIT_UPDATED_PLATFORM)/setRC.tcl $(KIT_UPDATED_PLATFORM)/IHP_rcx_patterns.rules
	cp $(KIT_UPDATE_DIR)/setRC.tcl $(KIT_UPDATE_RULES) $(KIT_UPDATED_PLATFORM)/
	touch $@

$(KIT_UPDATE_DIR)/kit_update.inputs: FORCE
	$(call record_inputs,flow/kit_update.py $(KIT_UPDATE_LIBS) $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_RULES) \
		$(KIT_SET_RC),BANNED_CELLS)

$(KIT_UPDATE_FILES) &: $(KIT_UPDATE_DIR)/kit_update.inputs
	$(call kit_update,$(KIT_UPDATE_LIBS),$(KIT_RULES),$(KIT_SET_RC),$(BANNED_CELLS),$(KIT_UPDATE_DIR)) \
		2>&1 | tee $(KIT_UPDATE_DIR)/kit_update.log

# The script must reject each planted bad input with its own message, and write nothing
KIT_UPDATE_TESTS := $(KIT_UPDATE_DIR)/tests

# Arguments: case, Liberty files, rules, setRC, banned cells, expected message
define kit_update_rejects
	@if $(call kit_update,$(2),$(3),$(4),$(5),$(KIT_UPDATE_TESTS)/$(1)) > $(KIT_UPDATE_TESTS)/$(1).log 2>&1; then \
		echo "kit_update passed the bad input $(1)"; exit 1; \
	fi
	@grep -H '^FAIL .*$(6)' $(KIT_UPDATE_TESTS)/$(1).log || \
		{ echo "kit_update did not reject $(1) for its planted fault:"; cat $(KIT_UPDATE_TESTS)/$(1).log; exit 1; }
	@if test -e $(KIT_UPDATE_TESTS)/$(1); then echo "kit_update wrote files for the bad input $(1)"; exit 1; fi
endef

test-kit-update:
	@rm -rf $(KIT_UPDATE_TESTS) && mkdir -p $(KIT_UPDATE_TESTS)
	sh tests/kit_update/plant_bad_inputs.sh $(STDCELL_LIB_SLOW) $(KIT_RULES) $(KIT_SET_RC) $(KIT_UPDATE_TESTS)
	$(call kit_update_rejects,no_delay_cells,$(KIT_UPDATE_TESTS)/no_delay_cells.lib,$(KIT_RULES),$(KIT_SET_RC),$(BANNED_CELLS),no delay cell)
	$(call kit_update_rejects,no_metal3,$(STDCELL_LIB_SLOW),$(KIT_UPDATE_TESTS)/no_metal3.rules,$(KIT_SET_RC),$(BANNED_CELLS),no capacitance table for Metal3)
	$(call kit_update_rejects,no_metal4,$(STDCELL_LIB_SLOW),$(KIT_RULES),$(KIT_UPDATE_TESTS)/no_metal4_setRC.tcl,$(BANNED_CELLS),no set_layer_rc -capacitance for Metal4)
	$(call kit_update_rejects,short_banned_list,$(STDCELL_LIB_SLOW),$(KIT_RULES),$(KIT_SET_RC),$(filter-out sg13g2_inv_16,$(BANNED_CELLS)),BANNED_CELLS holds)
	@echo "kit_update rejected every planted bad input, as expected"

# Timing of a finished run on the updated kit: the project's sign-off configuration on the run's
# files, with the updated rules at every corner. The kit's corners share one rule set and differ by
# sign-off's capacitance spread, so one file serves all three.
KIT_UPDATE_RUN ?= build/flow
KIT_UPDATE_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_UPDATE_CHECKS := parasitics,slack,electrical

# Arguments: configuration, rules (none for the kit's own corners)
define run_signoff_config
	sed -e 's|^synth = .*|synth = "$(KIT_UPDATE_RUN)/synth.v"|' -e 's|^odb = .*|odb = "$(KIT_UPDATE_RUN)/final.odb"|' \
		-e 's|^gds = .*|gds = "$(KIT_UPDATE_RUN)/final.gds"|' $(SIGNOFF_CONFIG) > $(1)
	test $$(grep -c '^\(synth\|odb\|gds\) = "$(KIT_UPDATE_RUN)/' $(1)) = 3
	$(if $(2),for corner in $(KIT_UPDATE_CORNERS); do \
		printf '\n[[corner]]\nname = "%s"\nrcx = "%s"\n' $$corner $(2); done >> $(1))
	signoff validate $(1)
endef

kit-update-timing: kit-update
	$(call run_signoff_config,$(KIT_UPDATE_DIR)/r06_timing.toml,$(KIT_UPDATE_RULES))
	signoff run $(KIT_UPDATE_DIR)/r06_timing.toml --only $(KIT_UPDATE_CHECKS) --out $(KIT_UPDATE_DIR)/r06_timing \
		-j $(THREADS) 2>&1 | tee $(KIT_UPDATE_DIR)/r06_timing.log

kit-update-base-timing:
	@mkdir -p $(KIT_UPDATE_DIR)
	$(call run_signoff_config,$(KIT_UPDATE_DIR)/r06_base.toml,)
	signoff run $(KIT_UPDATE_DIR)/r06_base.toml --only $(KIT_UPDATE_CHECKS) --out $(KIT_UPDATE_DIR)/r06_base \
		-j $(THREADS) 2>&1 | tee $(KIT_UPDATE_DIR)/r06_base.log
