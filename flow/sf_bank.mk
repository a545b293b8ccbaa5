# ============================================================================
# sf_bank.mk : bank partition settings by flow stage
# ============================================================================

DESIGN_NAME          = sf_bank

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
VERILOG_FILES        = $(RTL_DIR)/common/sf_pkg.sv \
                       $(RTL_DIR)/common/sf_clock_gate.sv \
                       $(RTL_DIR)/common/sf_dir_ram.sv \
                       $(RTL_DIR)/common/sf_dlb_ram.sv \
                       $(RTL_DIR)/common/sf_pet_ram.sv \
                       $(filter-out $(RTL_DIR)/bank/sf_bank.sv,$(sort $(wildcard $(RTL_DIR)/bank/*.sv))) \
                       $(RTL_DIR)/bank/sf_bank.sv
# The bank is built with the RTL's own parameter values, which the top's
# instances use too. A trial size goes on the command line, for example
# SYNTH_PARAMETERS=PET_ENTRIES=32, in a build folder of its own.
SYNTH_PARAMETERS     =
SYNTH_BLACKBOXES     =
SYNTH_RESETS         = rst_n
CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS  = 8
SDC_FILE             = constraints/sf_bank_func.sdc
SHIFT_SDC_FILE       = constraints/sf_bank_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core.
CORE_UTILIZATION     = 54
CORE_ASPECT_RATIO    = 1.5
# Outline of the RTL freeze, which the die-area goal holds; empty to size
# it from the sum.
CORE_WIDTH           = 162.0
CORE_HEIGHT          = 108.0
CORE_MARGIN          = 1.08
BLOCK_LEF            =
BLOCK_LIB_SS         =
BLOCK_VIEWS          =
FLOORPLAN_TCL        = flow/sf_bank_floorplan.tcl
IO_PLACEMENT_TCL     = flow/sf_bank_pins.tcl
MACRO_HALO           = 1.0
DIR_CHANNEL          = 12.0
DIR_PAIR_GAP         = 14.0
DLB_MACROS           = *dlb*
DLB_CHANNEL          = 6.48
DLB_PAIR_GAP         = 3.0
PET_MACRO            = *pet*
PET_GAP              = 4.0
PIN_BAND             = 8.0
MIN_ROUTING_LAYER    = M2
MAX_ROUTING_LAYER    = M6
TAP_DISTANCE         = 25
SHORT_ROW_LENGTH     = 14

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_CHAINS          = clk:scan_in[0]:scan_out[0] clk:scan_in[1]:scan_out[1] \
                       clk:scan_in[2]:scan_out[2] clk:scan_in[3]:scan_out[3]
SCAN_ENABLE          = scan_en

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
PDN_TCL              = flow/sf_bank_pdn.tcl
PDN_MEMORY_M5_PITCH  = 1.08
PDN_MEMORY_M5_OFFSETS = fakeram_256x128 0.74 fakeregfile_64x64 0.74

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
GPL_TIMING_DRIVEN    = 1
GPL_ROUTABILITY_DRIVEN = 1
PLACE_DENSITY        = 0.62
PLACE_PADDING_INSTANCES =
MAX_FANOUT           = 24
SETUP_SLACK_MARGIN   = 0
# Spare clusters, placed after global placement and fixed (the specification,
# section on spare cells). A full cluster builds four register bits with load
# enable and synchronous reset (flop, AO22 and NOR2 each) and the OR of a
# read multiplexer. The gates follow the bank's own mix of inverters, NOR2,
# NAND2, OR2, AO and OA cells, XOR2 and delay cells.
SPARE_CELLS          = SDFHx1_ASAP7_75t_R 4 AO22x1_ASAP7_75t_R 4 AOI22x1_ASAP7_75t_R 1 \
                       NOR2x1_ASAP7_75t_R 6 NAND2x1_ASAP7_75t_R 3 OR2x2_ASAP7_75t_R 4 \
                       INVx1_ASAP7_75t_R 5 BUFx4_ASAP7_75t_R 2 OA21x2_ASAP7_75t_R 1 \
                       XOR2x1_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 2 HB2xp67_ASAP7_75t_R 1
SPARE_SMALL_CELLS    = SDFHx1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
                       NAND2x1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 \
                       HB1xp67_ASAP7_75t_R 1
SPARE_SMALL_LIMIT    = 100
SPARE_TIE_LOW        = TIELOx1_ASAP7_75t_R
SPARE_TIE_HIGH       = TIEHIx1_ASAP7_75t_R
SPARE_PITCH_X        = 40
SPARE_PITCH_Y        = 36
SPARE_OFFSET_X       = 0
SPARE_OFFSET_Y       = 0
SPARE_ROW_WIDTH      = 9
SPARE_POWER_NET      = VDD
SPARE_GROUND_NET     = VSS

# ----------------------------------------------------------------------------
# Timing views of hardened blocks
# ----------------------------------------------------------------------------
BLOCK_LIB_TT         =
BLOCK_LIB_FF         =
BLOCK_LIB_FF_BUDGET  =
BLOCK_LIB_SS_BUDGET  =

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
CLOCK_PORTS          = clk
CTS_BUFFERS          = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                       BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
CLOCK_ROOT_AT_PIN    =
CLOCK_ROOT_DELAY     =
CTS_GATE_CELLS       = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
CTS_MAX_SKEW         = 30
CTS_NDR              = half
MIN_CLOCK_ROUTING_LAYER = M4
MACRO_CLOCK_TARGETS  = fakeram_256x128 140 fakeregfile_64x64 140 fakeregfile_32x46 140
# Memory clock pins aim 30 ps before the mean register arrival. The top puts
# a bank's pin about 245 ps after its own port and its latest flop at about
# 466 ps, so a memory pin later than 146 ps in the bank keeps the flat skew
# with the SRAM pins under 75 ps. Release 1.2's fixed 140 ps let the first
# memory land at 134.6 ps (86.7 ps of flat skew).
MACRO_CLOCK_LEAD     = 30
MACRO_CLOCK_BUFFER   = BUFx6f_ASAP7_75t_L
MACRO_CLOCK_BUFFER_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
                       BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                       BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
MACRO_TAP_DELAY      = 30
# Each memory clock pin has its own clock gate, which serves as its tap.
MACRO_GATE_DELAY     = 40
MACRO_CLOCK_GATE_SIZES = ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R \
                       ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L \
                       ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
MACRO_TAP_REACH      = 10
MACRO_TAP_TRIALS     = 8
MACRO_FEED_BUFFER    = BUFx4_ASAP7_75t_L
MACRO_TAP_DRIFT_WEIGHT = 10
MACRO_FEED_WIRE_DELAY = 0.3
SCAN_ENABLE_FREE     = 1
# The directory channels hold the compare logic on purpose.
CHANNEL_CLEAR_WIDTH  = 0
# Every bank pin has a row beside it, so no port buffer leaves its pin.
PORT_BUFFER_REACH    = 1000
CTS_SETUP_MARGIN     = 20
# The bank times the scan enable (SCAN_ENABLE_FREE = 1), and its electrical
# repair after the tree keeps no slew margin.
CTS_SLEW_MARGIN      =
# Hold margin of the repair after the tree, on estimated wires. At 15 ps the
# hold cells reached 2.83% of the cell area on B18 (836 at scan inputs, 550
# at memory pins), over the 2.5% goal; at 8 ps a trial from the same
# placement read 2.33% (641 and 465) with the flow's final hold at +8.7 ps.
# The ECO repairs what the routed wires take, on sign-off's extraction.
HOLD_SLACK_MARGIN    = 8
SCAN_HOLD_MARGIN     =
PORT_HOLD_MARGIN     = 0
HOLD_BUFFER_CELLS    = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
HOLD_BUFFER_PERCENT  = 10
PORT_BUFFER_CELL     = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
GRT_LAYER_ADJUSTMENT = 0.25
GRT_SETUP_MARGIN     = 10
GRT_REPAIR_DESIGN    = 1
GRT_REPAIR_HOLD      = 1

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
DRT_END_ITERATION    = 64
EXTRACTION_RULES     = $(PLATFORM_DIR)/rcx_patterns.rules
# The routed stages extract with the open extractor, as sign-off does, with
# these rules and these ohms a cut, since the technology LEF gives the cuts
# none (flow/extract_routed.tcl).
EXTRACTION_CUT_RESISTANCE = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
# Decap fills the rows within DECAP_CLOCK_REACH of a clock driver and within
# DECAP_MACRO_REACH of a macro halo, and the middle of every other gap. The
# DECAP_KEEP_FREE left at both ends of such a gap holds two hold buffers.
DECAP_CELLS          = DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R \
                       DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
DECAP_CLOCK_REACH    = 1.0
DECAP_MACRO_REACH    = 2.16
DECAP_KEEP_FREE      = 0.54

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
ECO_ROUNDS           = 3
ECO_SETUP_MARGIN     = 5
# The ECO times sign-off's parasitics (flow/extract_routed.tcl) and extracts
# again before each round. The hold margin covers the residual between the
# router's timer and sign-off's on one SPEF, 0.3 ps for hold on B16 (clocking
# document, section 6.3).
ECO_HOLD_MARGIN      = 2
ECO_ROUTE_PASSES     = 3
ECO_UNLOCK_RADIUS    = 0
ECO_REPAIR_DESIGN    = 1
ECO_SETUP_OPTIONS    =
# Delay cells on input paths short of the port-input setup goal (50 ps at
# sign-off) go back to faster cells where hold keeps 10 ps. The ECO reads
# both corners in one session, where the constraints' reference pin lies
# nearer the mean: on B15 it read the port inputs at +59.0 ps, and the
# port-setup check, one corner a session as sign-off, at +49.4 ps. The
# goal is 55 ps plus that 9.6 ps.
ECO_PORT_SETUP_GOAL  = 65
ECO_PORT_RECOVERY_HOLD = 10
ECO_PORT_RECOVERY_CELLS = BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
# The bank's clock arrival is the top's to set: no trim at its pin.
CLOCK_ROOT_TRIM      =
ROOT_TRIM_STEP       = 20
ROOT_TRIM_ROOM       =

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
FILL_CELLS           = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
                       FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
KLAYOUT_TECH         = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELL_FILES       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                       $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                       $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
BLOCK_GDS            =
GDS_ALLOW_EMPTY      = fake.*
PICTURE_WIDTH        = 520

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The floorplan check's macro groups
DIR_MACRO            = fakeram_256x128
DIR_MACRO_COUNT      = 4
