# Antennas, detailed route, ECO, filler cells and GDS

# Antenna protection
ANTENNA_DIODE := sg13g2_antennanp
ANTENNA_ITERATIONS := 3
ANTENNA_MARGIN := 10

# Detailed route
DRT_END_ITER := 64
# Antenna repair rounds after the route, each run only while violations are left. On the repaired
# RTL two were not enough: the six-channel rebuild at 13cb537 went from 18 antenna violations to 3
# and then 1, and stopped; at b7b3e03 the third round cleared the last one (20, 3, 1, 0).
DRT_ANTENNA_ROUNDS := 4

# Decap before detailed routing: the kit's largest decap cell with its capacitance at typical in fF
# (scripts/decap_cap.sh), and one of every two placed kept
DECAP_CELLS := sg13g2_decap_8
DECAP_FF := sg13g2_decap_8 35.5
DECAP_KEEP_EVERY := 2

# ECO on the routed database
# Setup margin on sign-off's SPEF: the kit update's extra capacitance costs ordinary paths up to 0.07 ns
ECO_SETUP_MARGIN := 0.15
ECO_HOLD_MARGIN := 0.05
ECO_MAX_BUFFER_PERCENT := 2
# Legalization of the ECO's cells: the largest move from the repair's place in the first try (um,
# across and up), and the windows of decap taken out around a cell without a site, one per further
# try (um), each try allowing a move of its window across and a quarter of it up
ECO_MAX_DISPLACEMENT := 10 4
ECO_FREE_WINDOWS := 20 40 80
ECO_ANTENNA_ROUNDS := 3
# Electrical repair on sign-off's SPEF: a buffer beside the driver of every net whose capacitance or
# slew comes within the margin (percent of the pin's limit) at any corner, among the pins that
# report_check_types lists nearest their limits
ECO_ELECTRICAL_MARGIN := 10
# A driver whose load comes within this margin (percent of its capacitance limit) on sign-off's SPEF is
# sized up in its family, for headroom against the rise that a round's own route brings to nearby nets
ECO_DRIVER_MARGIN := 50
ECO_ELECTRICAL_PINS := 2000
ECO_ELECTRICAL_BUFFER := sg13g2_buf_8
# The ECO times the routed database at all three corners on sign-off's own extraction of it, by
# corner, made by 'signoff run --only parasitics' on the round's input. Empty: the flow's SPEF for every corner.
ECO_SPEF_DIR := $(BUILD_DIR)/eco_signoff/parasitics
ECO_CORNERS := slow typ fast
TYP_VIEWS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Filler cells and metal fill
FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The kit's fill rules less TopMetal2, which is left to the chip: its supply straps cross the block there
KIT_FILL_RULES := $(PLATFORM_DIR)/fill.json
METAL_FILL_RULES := $(BUILD_DIR)/fill_rules.json
FILL_LAYERS_LEFT := TopMetal2

export ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN DRT_END_ITER DRT_ANTENNA_ROUNDS DECAP_CELLS DECAP_FF DECAP_KEEP_EVERY
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MAX_BUFFER_PERCENT ECO_ANTENNA_ROUNDS ECO_SPEF_DIR FILL_CELLS METAL_FILL_RULES
export ECO_ELECTRICAL_MARGIN ECO_DRIVER_MARGIN ECO_ELECTRICAL_PINS ECO_ELECTRICAL_BUFFER ECO_LAST
export ECO_MAX_DISPLACEMENT ECO_FREE_WINDOWS

# Detailed routing's result depends on its thread count, so the stages that route run on a fixed one
ROUTE_THREADS := 12
$(BUILD_DIR)/drt.inputs $(BUILD_DIR)/drt.odb $(BUILD_DIR)/eco.inputs $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco2.inputs \
	$(BUILD_DIR)/eco2.odb: override THREADS := $(ROUTE_THREADS)

.PHONY: antenna drt eco eco2 finish gds
antenna: $(BUILD_DIR)/antenna.odb
drt: $(BUILD_DIR)/drt.odb
eco: $(BUILD_DIR)/eco.odb
eco2: $(BUILD_DIR)/eco2.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/antenna.inputs: $(BUILD_DIR)/grt.odb FORCE
	$(call record_inputs,$< flow/antenna.tcl flow/kit.tcl flow/metrics.tcl $(KIT_VIEWS), \
		ANTENNA_DIODE ANTENNA_ITERATIONS ANTENNA_MARGIN MACRO_HALO GRT_LAYER_ADJUSTMENTS \
		MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(BUILD_DIR)/antenna.odb: $(BUILD_DIR)/antenna.inputs
	$(OPENROAD) flow/antenna.tcl 2>&1 | tee $(LOGS)/antenna.log

# A design with a decap stage of its own routes that stage's database (DRT_INPUT)
$(BUILD_DIR)/drt.inputs: $(or $(DRT_INPUT),$(BUILD_DIR)/antenna.odb) FORCE
	$(call record_inputs,$< flow/drt.tcl flow/kit.tcl flow/metrics.tcl $(KIT_VIEWS), \
		DRT_END_ITER DRT_ANTENNA_ROUNDS ANTENNA_DIODE ANTENNA_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS \
		DECAP_CELLS DECAP_FF DECAP_KEEP_EVERY)

$(BUILD_DIR)/drt.odb: $(BUILD_DIR)/drt.inputs
	$(OPENROAD) flow/drt.tcl 2>&1 | tee $(LOGS)/drt.log

# ECO rounds on the routed database, as stage:input:trunks. Each round times its input on sign-off's
# own extraction (the project's configuration with that database in place of the final one, and the
# parasitics check alone, whose verdict is not used here but whose SPEF files must exist) and repairs
# it. The second catches the nets that the first round's route pushed near a limit. Both route the
# clock trunk again: left alone in run r08, the second round's route opened a trunk net.
ECO_ROUNDS := eco:drt:1 eco2:eco:1
ECO_LAST ?= eco2
ECO_SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Arguments: stage, input stage, whether the trunk is routed again
define eco_round
$(1)_ROUND := $(2):$(3)
$(1)_SPEF_FILES := $(foreach corner,$(ECO_SPEF_CORNERS),$(BUILD_DIR)/$(1)_signoff/parasitics/$(corner).spef)

$(BUILD_DIR)/$(1)_signoff.toml: $(SIGNOFF_CONFIG) $(BUILD_DIR)/$(2).odb
	sed -e 's|^odb = .*|odb = "$(BUILD_DIR)/$(2).odb"|' $$< > $$@
	grep -q '^odb = "$(BUILD_DIR)/$(2).odb"' $$@

$$($(1)_SPEF_FILES) &: $(BUILD_DIR)/$(1)_signoff.toml
	signoff run $$< --only parasitics --out $(BUILD_DIR)/$(1)_signoff -j $$(THREADS) > $(LOGS)/$(1)_signoff.log 2>&1 || \
		grep -E '^(PASS|FAIL)' $(LOGS)/$(1)_signoff.log
	for spef in $$($(1)_SPEF_FILES); do test -s $$$$spef || { echo "no sign-off SPEF $$$$spef"; exit 1; }; done

$(BUILD_DIR)/$(1).inputs: $(BUILD_DIR)/$(2).odb $$(if $$(ECO_SPEF_DIR),$$($(1)_SPEF_FILES)) FORCE
	$$(call record_inputs,$$< flow/eco.tcl flow/eco_repair.tcl flow/kit.tcl flow/rc.tcl flow/metrics.tcl $$(SDC_FILE) /opt/signoff/sdc.tcl \
		$$(KIT_VIEWS) $$(TYP_VIEWS) $(BUILD_DIR)/drt.spef $$(if $$(ECO_SPEF_DIR),$$($(1)_SPEF_FILES)), \
		ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_MAX_BUFFER_PERCENT ECO_ANTENNA_ROUNDS ECO_SPEF_DIR ECO_CORNERS DRT_END_ITER \
		ECO_ELECTRICAL_MARGIN ECO_DRIVER_MARGIN ECO_ELECTRICAL_PINS ECO_ELECTRICAL_BUFFER ECO_MAX_DISPLACEMENT ECO_FREE_WINDOWS \
		ANTENNA_DIODE ANTENNA_MARGIN BANNED_CELLS DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER THREADS $(1)_ROUND)

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).inputs
	ECO_STAGE=$(1) ECO_INPUT=$(2) ECO_REROUTE_TRUNKS=$(3) KIT_CORNERS="$$(ECO_CORNERS)" \
	ECO_SPEF_DIR=$$(if $$(ECO_SPEF_DIR),$(BUILD_DIR)/$(1)_signoff/parasitics) \
		$$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/$(1).log
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(word 1,$(subst :, ,$(round))),$(word 2,$(subst :, ,$(round))),$(word 3,$(subst :, ,$(round))))))

$(BUILD_DIR)/finish.inputs: $(BUILD_DIR)/$(ECO_LAST).odb $(METAL_FILL_RULES) FORCE
	$(call record_inputs,$< flow/finish.tcl flow/kit.tcl flow/metrics.tcl $(KIT_VIEWS) $(METAL_FILL_RULES), \
		FILL_CELLS MAX_ROUTING_LAYER ECO_LAST)

$(METAL_FILL_RULES): $(KIT_FILL_RULES)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
		[rules["layers"].pop(layer) for layer in sys.argv[3:]]; json.dump(rules, open(sys.argv[2], "w"), indent=1)' \
		$< $@ $(FILL_LAYERS_LEFT)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/finish.inputs
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/finish.log

$(BUILD_DIR)/final.def: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/drt.spef: $(BUILD_DIR)/drt.odb

$(BUILD_DIR)/gds.inputs: $(BUILD_DIR)/final.odb FORCE
	$(call record_inputs,$(BUILD_DIR)/final.def flow/gds.py $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map \
		$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds),)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.inputs
	klayout -b -r flow/gds.py 2>&1 | tee $(LOGS)/gds.log
