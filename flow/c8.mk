# Malvern-DVC C8, the eight-channel derivative: what differs from release 1.0
# Read when make runs with VARIANT=c8. The overrides hold against the later assignments of the
# shared makefiles, and VARIANT reaches every sub-make through the command line.

override DESIGN_JSON := design_c8.json
BUILD_DIR := build/c8/flow
override SIGNOFF_CONFIG := signoff/malvern_dvc_c8.toml
SIGNOFF_OUT := build/c8/signoff

# The kit as its update left it, from the first stage on: placement RC and extraction rules of the
# update, everything else the installed platform's (make kit-update builds the folder)
C8_KIT_STAMP := build/kit_update/platform/made
override PLATFORM_DIR := $(CURDIR)/build/kit_update/platform
override KIT_VIEWS := $(filter-out $(KIT_DIR)/setRC.tcl,$(KIT_VIEWS)) $(PLATFORM_DIR)/setRC.tcl \
	$(PLATFORM_DIR)/IHP_rcx_patterns.rules

# The core of C8's outline, frozen at its first full pass (die 4367.04 x 1096.20 um): at 52% the
# repaired RTL's netlist grew the die to 4432.32 x 1115.10 um
CORE_SIZE_UM := 4357.44 1088.64

# Reset tree and spare cells between scan stitching and the clock tree
override CTS_INPUT = $(BUILD_DIR)/spared.odb
override FLOW_STAGES := synth floorplan scan pdn place stitch reset spares cts grt antenna drt eco eco2 lead finish gds

# SRAM clock lead ECO after the last ECO round (flow/make/sram_lead.mk): in run r14 the routed wires
# moved u_deskew_a's lead from the clock tree's 1.160 ns estimate to 1.336 ns
override ECO_LAST := lead
LEAD_INPUT := eco2

# IR feed points of its own outline
IR_SOURCES_TOML := signoff/malvern_dvc_c8.sources.toml

# Hand-off views of the routed database
override VIEWS_SETS := c8
VIEWS_RUN_c8 := build/c8/flow
VIEWS_CONFIG_c8 := signoff/malvern_dvc_c8.toml
VIEWS_RUN := $(VIEWS_RUN_c8)
VIEWS_CONFIG := $(VIEWS_CONFIG_c8)
VIEWS_DIR := build/views/c8

# Integration notes of the derivative: its pin table and clock arrivals, on its record run's SPEF
INTEGRATION_RUN := r15
INTEGRATION_DIR := build/c8/integration
INTEGRATION_PINS_RST := doc/integration_pins_c8.rst
INTEGRATION_SPEF_DIR := build/c8/signoff/full/parasitics

# make signoff VARIANT=c8: the flow, the record and release runs, the views and the own checks
STEPS_DIR := build/c8/steps
override SIGNOFF_FULL := build/c8/signoff/full
override FROZEN_CHECKS := check-targets test-check-targets check-spares test-check-spares test-reset-tree scan-sim scan-sim-routed \
	check-floorplan test-check-floorplan check-sdc
override RTL_CHECKS := sim4 test-sim4
SIGNOFF_STEPS := $(addprefix flow-,$(FLOW_STAGES)) flow-picture signoff-record signoff-release \
	views-c8 check-views-c8 $(FROZEN_CHECKS) test-sram-lead $(RTL_CHECKS) test-strobe-pairs \
	rev-b-synth test-rev-b-bench

$(addprefix $(BUILD_DIR)/,$(addsuffix .inputs,synth floorplan scan pdn place stitch reset spares cts grt antenna \
	drt eco eco2 lead finish gds)): | $(C8_KIT_STAMP)

# Gated branches delayed to the free registers' mean after the tree. The step aims at 0.08 ns, inside
# the 0.15 ns target, for the error of its wire model (specification, C8 clock tree).
CTS_BALANCE := 1
CTS_BALANCE_SETTINGS := CTS_BALANCE_TARGET_NS CTS_BALANCE_BUFFER CTS_BALANCE_WIRE_SCALE
CTS_BALANCE_TARGET_NS := 0.08
CTS_BALANCE_BUFFER := sg13g2_buf_2
CTS_BALANCE_WIRE_SCALE := 0.2 0.4
export CTS_BALANCE_TARGET_NS CTS_BALANCE_BUFFER CTS_BALANCE_WIRE_SCALE

# Clock targets of the derivative (specification, C8 clock tree)
TARGET_CORE_INSERTION_NS := 2.6
TARGET_CORE_SPREAD_NS := 0.48
TARGET_BRANCH_SPREAD_NS := 0.25
TARGET_CROSS_BRANCH_NS := 0.15
# No path from the hub into a channel may see more skew than two free registers may show (review C1)
TARGET_LAUNCH_CAPTURE_NS := 0.48
TARGET_APB_INSERTION_NS := 2.0
TARGET_APB_SPREAD_NS := 0.2
TARGET_SRAM_LEAD_NS := 1.00 1.30

# No sg13g2_buf_1 in the repairs: release 1.0's placement repair built its fanout trees as chains of
# it (four on the worst hub-to-channel path of run r10, eight on the reset into g_ch[5])
override DONT_USE_CELLS := $(DONT_USE_CELLS) sg13g2_buf_1

# Memory budgets from measured peaks with a tenth to a fifth of room. Run r15's record run peaked at
# 34,693 MiB and its release run at 26,869 MiB (runs/r15_steps.tsv). In run r17's clean rebuild the
# flow stages peaked at 11,869 MiB (the second ECO round) and the lead stage at 10,066 MiB, which the
# lead test repeats. Views scale from release 1.0's 7.7 GB by the cell count.
override SIGNOFF_RUN_GB := 38
override SIGNOFF_RELEASE_GB := 30
override FLOW_STAGE_GB := 14
override VIEWS_GB := 12
LEAD_TEST_GB := 12

# Its sign-off configuration names the update's extraction rules, so every run needs them made
signoff-function signoff-early: kit-update
