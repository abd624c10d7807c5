# Flow settings for malvern_dvc, by stage

# Kit, where the machine image puts it unless the environment says otherwise
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_DIR := $(KIT_DIR)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_SLOW := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
KIT_VIEWS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(STDCELL_LIB_SLOW) $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/setRC.tcl \
	$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Banned by the kit update from the first synthesis on, then the platform's own don't-use cells
BANNED_CELLS := sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_buf_16 sg13g2_inv_16
DONT_USE_CELLS := $(BANNED_CELLS) sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Synthesis
# ABC's delay script left +0.82 ns on core_clk in the mapped netlist, where Yosys's default script left
# -1.34 ns for 12% fewer cells, so the delay script is used.
ABC_SCRIPT := delay
ABC_PERIOD_PS := 9775

# Parallel-prefix adders from Yosys's own maps. Without one, a ripple carry in the loop processor missed
# core_clk by 2.1 ns after placement. Han-Carlson costs 3% more cells and Kogge-Stone 10%, for the same
# netlist slack. Yosys warns of latches on the map's loop index, and none is built.
ADDER_MAP := han-carlson

# No generic ABC pass inside Yosys's synth before the Liberty mapping. That pass maps for area and
# turned the parallel-prefix adders back into ripple carries: a 36-bit adder went from 15 gate levels
# to 41, the loop multiplier from 38 to 68. Run r05 then missed setup by 0.70 ns on the multipliers'
# final adders (a chain of about 45 sg13g2_nand2 stages). Without the pass, 89,702 cells were
# synthesized in place of 82,665 (area +4.4%).
SYNTH_GENERIC_ABC := 0

# Floorplan
CORE_UTILIZATION := 0.52
CORE_ASPECT := 4
# The core of the outline frozen at RTL freeze (die 4056.48 x 1016.82 um), whatever the netlist's area.
# At 52% the repaired RTL's netlist grew the die to 4125.60 x 1035.72 um, over the outline that the
# limits hold, so the starting utilization follows the netlist instead.
CORE_SIZE_UM := 4046.88 1009.26
MACRO_HALO := 20
MACRO_SPACING := 20
NORTH_PIN_GAP := 60
PIN_SPACING_TRACKS := 4
# The floorplan's own targets, held by check_floorplan and check_targets
TARGET_START_UTILIZATION_PCT := 52
TARGET_PLACE_DENSITY := 0.6

# Power grid
PDN_STRAP_WIDTH := 3.0
PDN_STRAP_PITCH := 100
PDN_STRAP_OFFSET := 20
PDN_SRAM_WIDTH := 2.0
PDN_SRAM_PITCH := 20
PDN_SRAM_OFFSET := 5

# Placement
SDC_FILE := constraints/func.sdc
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := Metal5
PLACE_DENSITY := 0.6
# Initial density penalty of the guided placement. Much lower lets the outer channels drift toward
# the hub, much higher costs wirelength.
PLACE_GUIDE_PENALTY := 0.5
PLACE_TIMING_DRIVEN := 1
PLACE_ROUTABILITY_DRIVEN := 1

# Scan stitching
# A buffer beside every port pin but the clocks'; repair_design sizes it afterwards
PORT_BUFFER := sg13g2_buf_2

# Clock tree and timing repair
# The tree starts from the scan-stitched placement
CTS_INPUT = $(BUILD_DIR)/stitched.odb
CTS_CLUSTER_SIZE := 8
CTS_CLUSTER_DIAMETER := 50
# Buffers on the long runs 300 um apart. A trunk stage of sg13g2_buf_8 costs about 0.13 ns, so at
# 200 um (run r06) the tree stage estimated 3.3 ns of insertion and at 300 um 2.5 ns; at 400 and
# 500 um it was a little slower and at 700 um 3.1 ns. The builder then leaves a few tree nets with
# 16 or 32 sinks, which split_clock_fanout brings back under the fanout limit.
CTS_BUF_DISTANCE := 300
CTS_BUFFERS := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_ROOT_BUFFER := sg13g2_buf_8
CTS_TRUNK_NDR := 1
# Liberty's fanout limit, held on every tree net after the builder: in run r05 the apb_clk root drove 16
CTS_MAX_FANOUT := 8
# Lead of the core_clk SRAM clock pins over their registers at the slow corner (ns, least and most)
SRAM_CLOCK_LEAD := 1.00 1.30
SRAM_CLOCK_BUFFER := sg13g2_buf_4
SRAM_READ_CLOCK_INVERTER := sg13g2_inv_4
# Margins for the tree's and global route's repairs. Run r05 closed hold at +0.03 ns on the flow's
# parasitics and missed it by 0.15 ns at sign-off; setup lost 0.1 to 0.3 ns from global route to
# sign-off. The estimates now carry sign-off's corner scaling of capacitance (flow/rc.tcl) as well.
# Setup keeps 0.2 ns for the kit update: run r06 timed on the updated rules lost 0.07 ns on ordinary
# paths and 0.54 ns behind a flop driving 365 fF.
SETUP_MARGIN := 0.2
HOLD_MARGIN := 0.1
HOLD_BUFFER_PERCENT := 10
# Slew and capacitance margins (percent of each pin's limit) for the electrical repairs at global route
# and in the ECO. Run r06 left 10 slew and 24 capacitance misses at sign-off after repairs without
# margin, and on the updated rules its worst slew rose 9% and its worst capacitance 10%.
SLEW_MARGIN := 15
CAP_MARGIN := 15

# Stages, and the ones after the ECO rounds (flow/make/route.mk): the clock sink slew ECO, since the
# tree hung two g_ch[0] registers 700 um from their driver in run r27 (flow/clock_sinks.tcl), then the
# SRAM clock lead ECO (flow/sram_lead.tcl), since u_deskew_b's lead read 1.302 ns there against at
# most 1.30. The derivatives set their own.
FLOW_STAGES := synth floorplan scan pdn place stitch cts grt antenna drt eco eco2 sinks lead finish gds
LEAD_INPUT := sinks
ECO_LAST := lead
# Memory of the lead stage's and the sink stage's tests, each with an extraction of the routed design
LEAD_TEST_GB := 12

# Global routing
GRT_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
