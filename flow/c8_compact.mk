# Malvern-DVC C8 compact: revision B's function laid out afresh in at most 85% of C8's die area
# (specification, C8 compact). Read after flow/c8.mk when make runs with VARIANT=c8_compact, so that
# every C8 setting holds unless it is named here.

# Revision B's patched sources (design_c8b.json) and their synthesis with C8's settings, which
# make VARIANT=c8 rev-b-synth writes; the first stage copies that netlist byte for byte
override DESIGN_JSON := design_c8b.json
BUILD_DIR := build/c8_compact/flow
override SIGNOFF_CONFIG := signoff/malvern_dvc_c8_compact.toml
SIGNOFF_OUT := build/c8_compact/signoff
SYNTH_NETLIST := build/c8b/synth/synth.v
SYNTH_NETLIST_METRICS := build/c8b/synth/raw/metrics/synth.json
SYNTH_NETLIST_TARGET := compact-netlist

$(addprefix $(BUILD_DIR)/,$(addsuffix .inputs,synth floorplan scan pdn place stitch reset spares cts grt antenna \
	drt eco eco2 lead finish gds)): | $(C8_KIT_STAMP)
$(BUILD_DIR)/trim.inputs: | $(C8_KIT_STAMP)

# C8's settings in a make of their own, so that C8's synthesis, which the register names of
# revision B's netlist follow, is built in C8's folder and nowhere else. The build folder is named
# on its command line, since a folder given to this make would reach it through MAKEFLAGS.
.PHONY: compact-netlist
compact-netlist: | $(C8_KIT_STAMP)
	$(MAKE) --no-print-directory VARIANT=c8 BUILD_DIR=build/c8/flow rev-b-synth

# Outline: the floorplan script of C8 at the starting utilization that puts the die about 0.4% under
# the limit of 4,069,000 um2 (cells and macros of about 2.467 mm2 at C8's 52%). The core found so in
# run r21 is frozen, so that the die and pins handed to the chip hold for a later netlist: run r22's
# repaired netlist at 0.615 grew the die to 4,061,600 um2 and moved the power grid off the chip's
# feed points.
CORE_UTILIZATION := 0.615
CORE_SIZE_UM := 4004.16 1001.70

# Placement density (design review F1): scan replacement before placement makes the movable cells
# about 61.7% of the free rows, so C8's 0.60 would stop global placement. 0.70 leaves the placer
# room to spread the cells out of the columns under u_deskew_a (about 70% after the clock tree).
PLACE_DENSITY := 0.70

# The three outermost channels placed again east of u_ch_5's column edge after the placement
# (flow/place_columns.tcl): the placer laid u_ch_7 under u_ch_5 and u_ch_6 at every density and mode
# tried. With u_ch_5 held fixed, run r24's placement left part of it in u_ch_6's column, and u_ch_6
# and u_ch_7 then packed the east 600 um at 0.80 and the hold buffers of the clock tree stage moved
# cells up to 289 um (setup -4.26 ns in g_ch[5] and g_ch[6]); see the specification, C8 compact.
PLACE_COLUMNS := u_ch_5 u_ch_6 u_ch_7

# IR feed points where the chip's straps cross the new outline
IR_SOURCES_TOML := signoff/malvern_dvc_c8_compact.sources.toml
TARGET_START_UTILIZATION_PCT := 61.5
TARGET_PLACE_DENSITY := 0.70

# Decap (design review f2): at least C8's 1.815 nF in the smaller gaps. A stage of its own takes
# sg13g2_decap_8 and sg13g2_decap_4 (17.9 fF, scripts/decap_cap.sh) before routing and leaves a hole
# as wide as the ECO's sg13g2_buf_8 in every 64 places. C8's ECO rounds and lead stage added 160
# cells, and run r23's first ECO round 230 buffers and 87 diodes, against its 2,009 holes at one in
# 32 places; one in 64 leaves about 1,000 holes and gives the charge-sharing droop, which r23 missed
# at 1.822 nF, about 3% more decap. Detailed routing then adds no decap of its own (its list is
# empty).
override FLOW_STAGES := synth floorplan scan pdn place stitch reset spares cts grt antenna decap drt eco eco2 trim \
	lead finish gds
DECAP_HOLE_EVERY := 64
DECAP_HOLE_UM := 6.24
DECAP_MIN_NF := 1.815
# Run r24's netlist, with the code loop's normalizer, leaves room for 1.651 nF only; the shortfall is
# a listed miss, and the stage goes on
DECAP_SHORT_ROW := c8_compact_decap
COMPACT_DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
override DECAP_FF := sg13g2_decap_8 35.5 sg13g2_decap_4 17.9
export DECAP_HOLE_EVERY DECAP_HOLE_UM DECAP_MIN_NF DECAP_SHORT_ROW
override DRT_INPUT := $(BUILD_DIR)/decap.odb
export DRT_INPUT
$(BUILD_DIR)/drt.inputs $(BUILD_DIR)/drt.odb: override DECAP_CELLS :=

.PHONY: decap
decap: $(BUILD_DIR)/decap.odb

$(BUILD_DIR)/decap.inputs $(BUILD_DIR)/decap.odb: override DECAP_CELLS := $(COMPACT_DECAP_CELLS)
$(BUILD_DIR)/decap.inputs: $(BUILD_DIR)/antenna.odb FORCE | $(C8_KIT_STAMP)
	$(call record_inputs,$< flow/decap.tcl flow/kit.tcl flow/metrics.tcl $(KIT_VIEWS), \
		DECAP_HOLE_EVERY DECAP_HOLE_UM DECAP_MIN_NF DECAP_SHORT_ROW DECAP_CELLS DECAP_FF)

$(BUILD_DIR)/decap.odb: $(BUILD_DIR)/decap.inputs
	$(OPENROAD) flow/decap.tcl 2>&1 | tee $(LOGS)/decap.log

# Hand-off views of the compact database
override VIEWS_SETS := c8_compact
VIEWS_RUN := build/c8_compact/flow
VIEWS_CONFIG := $(SIGNOFF_CONFIG)
VIEWS_DIR := build/views/c8_compact

# Integration notes: its pin table and clock arrivals, on its record run's SPEF
INTEGRATION_DIR := build/c8_compact/integration
INTEGRATION_PINS_RST := doc/integration_pins_c8_compact.rst
INTEGRATION_SPEF_DIR := build/c8_compact/signoff/full/parasitics

# make signoff VARIANT=c8_compact (flow/make/signoff_c8_compact.mk)
STEPS_DIR := build/c8_compact/steps
override SIGNOFF_FULL := build/c8_compact/signoff/full
override FROZEN_CHECKS := check-targets test-check-targets check-spares test-check-spares test-reset-tree scan-sim \
	scan-sim-routed check-floorplan test-check-floorplan test-check-place-density check-sdc
override RTL_CHECKS := sim4 test-sim4
# make check-net-wires, the stand-in for sign-off's extraction where it cuts a net that the wire joins,
# needs a net named by the record run; run r24's ECO rounds found none, so it is out of the graph
SIGNOFF_STEPS := $(addprefix flow-,$(FLOW_STAGES)) flow-picture signoff-compact-record signoff-compact-release \
	views-c8-compact check-views-c8-compact $(FROZEN_CHECKS) test-sram-lead droop test-droop $(RTL_CHECKS) \
	test-strobe-pairs

# Charge-sharing droop with the decap and the quiet nets: at most C8's 278 mV (run r15, design review f2)
DROOP_MAX_MV := 278
DROOP_DECAP_CELLS := $(COMPACT_DECAP_CELLS)
DROOP_DECAP_FF := 35.5 17.9

# Revision B's ID for the four-state simulation
SIM4_ID := "32'h4456_4302"
# and its copy of the bench and model for the strobe_pairs test
BENCH_TEST_ROOT := build/c8b/src/

# A third antenna round in detailed routing: run r20's second round left 2 violations (ratios 256 and
# 214 against 200 on Via4) on the denser routing
override DRT_ANTENNA_ROUNDS := 3

# Clock tree trim between the last ECO round and the SRAM lead stage (flow/make/clock_trim.mk). The
# routed tree missed five clock items in run r21 (free registers 2.672 ns latest and 0.497 ns apart,
# g_ch[0] and g_ch[4] spread over 0.292 and 0.266 ns, launch into g_ch[1] 0.481 ns) and g_ch[3]'s
# spread in run r22 (0.259 ns), each against the specification's C8 clock tree figures.
LEAD_INPUT := trim
