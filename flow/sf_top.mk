# ============================================================================
# sf_top.mk : top level settings by flow stage
# ============================================================================

DESIGN_NAME          = sf_top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
VERILOG_FILES        = $(RTL_DIR)/common/sf_pkg.sv \
                       $(filter-out $(RTL_DIR)/top/sf_top.sv,$(sort $(wildcard $(RTL_DIR)/top/*.sv))) \
                       $(RTL_DIR)/top/sf_top.sv \
                       $(RTL_DIR)/bank/sf_bank.sv
SYNTH_PARAMETERS     =
SYNTH_BLACKBOXES     = sf_bank
SYNTH_RESETS         = rst_n rst_axi_n
CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS  = 8
SDC_FILE             = constraints/sf_top_func.sdc
SHIFT_SDC_FILE       = constraints/sf_top_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
BLOCK_LEF            = $(BANK_WORK)/views/sf_bank.lef
BLOCK_LIB_SS         = $(BANK_WORK)/views/sf_bank_slow.lib
BLOCK_VIEWS          = $(BLOCK_LEF) $(BLOCK_LIB_SS)
FLOORPLAN_TCL        = flow/sf_top_floorplan.tcl
IO_PLACEMENT_TCL     = flow/sf_top_pins.tcl
CORE_MARGIN          = 2.16
SPINE_HEIGHT         = 50.22
BANK_CHANNEL         = 10.8
FRONT_END_WIDTH      = 10.8
CENTRE_PIN_REACH     = 60.0
MACRO_HALO           = 1.0
MIN_ROUTING_LAYER    = M2
MAX_ROUTING_LAYER    = M7
TAP_DISTANCE         = 25
SHORT_ROW_LENGTH     = 14

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_CHAINS          = clk:scan_in[32]:scan_out[32] clk:scan_in[33]:scan_out[33] \
                       clk:scan_in[34]:scan_out[34] axi_clk:scan_in[35]:scan_out[35]
SCAN_ENABLE          = scan_en

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
PDN_TCL              = flow/sf_top_pdn.tcl
PDN_UPPER_WIDTH      = 1.9
PDN_UPPER_SPACING    = 1.1
PDN_UPPER_PITCH      = 6.0
PDN_UPPER_OFFSET     = 2.0
PDN_BANK_M7_PITCH    = 2.7
PDN_BANK_M7_OFFSET   = 0.68

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven global placement keeps the buffers of its trial repairs.
# At the top that cost 5,028 cells and 29 ps of placed slack against a
# plain global placement with the same bank views, so the top leaves it off.
GPL_TIMING_DRIVEN    = 0
GPL_ROUTABILITY_DRIVEN = 1
PLACE_DENSITY        = 0.55
# The writeback buffer's cells keep 12 sites free on each side. Packed
# into the spine centre, where the pins of the mesh and home agent ports
# cross the spine, they filled 0.65 of its area with about 7,600 pins in
# 400 um2, and global routing left 10,132 gcell edges over capacity there
# on the 1 GHz top G-T11, whose route ended with 1,239 violations; T41,
# the base top with seven spare flops a cluster, left 204. Spread, the
# centre holds 0.42 to 0.56 of its area and G-T12 routed clean.
PLACE_PADDING_INSTANCES = u_wb_gather.* 12
MAX_FANOUT           = 24
SETUP_SLACK_MARGIN   = 0
# Spare clusters, placed after global placement and fixed. Two lines run
# along the spine, 13.5 um either side of its middle, so that no spine cell
# is over 25 um from a cluster. A grid cell with under 400 cells (the
# channels, which hold the repair buffers of the long nets, and the west
# edge) gets the small cluster, without a flop. With 100, two channel
# clusters by the north pins got flops, whose lone clock leaf missed the
# 60 ps clock slew at TT by 0.8 ps (T29). With 400, 14 spine clusters are
# full, so each holds seven flops to keep the spare flops over 1%. Six
# gave 84 of the 8,499 flops of T40 (0.99%), since the writeback buffer
# added about 1,500 flops. The gates follow the top's own mix of
# inverters, buffers, AO cells, NAND2 and NOR2.
SPARE_CELLS          = SDFHx1_ASAP7_75t_R 7 AO22x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 \
                       NOR2x1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 1 \
                       INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1
SPARE_SMALL_CELLS    = AO22x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 1 \
                       INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1
SPARE_SMALL_LIMIT    = 400
SPARE_TIE_LOW        = TIELOx1_ASAP7_75t_R
SPARE_TIE_HIGH       = TIEHIx1_ASAP7_75t_R
SPARE_PITCH_X        = 50
SPARE_PITCH_Y        = 27
SPARE_OFFSET_X       = 25
SPARE_OFFSET_Y       = 13.5
SPARE_ROW_WIDTH      = 9
SPARE_POWER_NET      = VDD
SPARE_GROUND_NET     = VSS

# ----------------------------------------------------------------------------
# Timing views of hardened blocks
# ----------------------------------------------------------------------------
BLOCK_LIB_TT         = $(BANK_WORK)/views/sf_bank_typical.lib
BLOCK_LIB_FF         = $(BANK_WORK)/views/sf_bank_fast.lib
# The clock tree, route and ECO stages repair hold against the bank's fast
# budget view, so that every bank input gets its minimum budget plus the
# margin, and the ECO repairs setup against its slow budget view, so that
# every bank input arrives within its maximum budget (clocking document,
# section 4.4). The final report reads the extracted views, as sign-off
# does. Repaired against the extracted slow view, T45 delivered u_bank7's
# mrsp_valid 8.9 ps after its maximum, with 199.3 ps of flat slack left.
BLOCK_LIB_FF_BUDGET  = $(BANK_WORK)/views/sf_bank_fast_budget.lib
BLOCK_LIB_SS_BUDGET  = $(BANK_WORK)/views/sf_bank_slow_budget.lib

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
CLOCK_PORTS          = clk axi_clk
CTS_BUFFERS          = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                       BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
CTS_ROOT_BUFFER      = BUFx12f_ASAP7_75t_L
# The clock pin lies on the north edge, 110 um above the spine where the
# tree builder puts its root.
CLOCK_ROOT_AT_PIN    = clk
# The neighbours' budgets count from registers at 450 ps (clocking
# document, section 3.1).
CLOCK_ROOT_DELAY     = clk 450 BUFx4_ASAP7_75t_L \
                       axi_clk 450 HB4xp67_ASAP7_75t_R/BUFx4_ASAP7_75t_L
CTS_GATE_CELLS       = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
CTS_MAX_SKEW         = 30
CTS_NDR              = half
MIN_CLOCK_ROUTING_LAYER = M4
MACRO_CLOCK_TARGETS  =
MACRO_CLOCK_LEAD     =
MACRO_CLOCK_BUFFER   = BUFx6f_ASAP7_75t_L
MACRO_CLOCK_BUFFER_SIZES =
MACRO_FEED_BUFFER    = BUFx4_ASAP7_75t_L
MACRO_TAP_DELAY      = 30
MACRO_GATE_DELAY     = 40
MACRO_CLOCK_GATE_SIZES =
MACRO_TAP_REACH      = 10
MACRO_TAP_TRIALS     = 8
MACRO_TAP_DRIFT_WEIGHT = 10
MACRO_FEED_WIRE_DELAY = 0.3
# The scan enable stays held in the flow's timing. Timed as a func-mode
# input at 1,250 ps, its tree along the 700 um spine set the worst setup
# path at global route (-1,414 ps) and took buffers from the spine.
SCAN_ENABLE_FREE     = 0
# The bank channels had 3,748 cells after placement, most of them logic of
# the mesh and home agent pins over the banks, and the output wires from
# the centre channel to those pins reached 71 fF and 780 ps of slew.
CHANNEL_CLEAR_WIDTH  = 12
PORT_BUFFER_REACH    = 20
CTS_SETUP_MARGIN     = 20
# Slew margin in percent of the electrical repair after the tree. On T31
# the routed top read a scan-enable net 8% slower than its estimate there
# (0.370 against 0.342 ns at SS).
CTS_SLEW_MARGIN      = 15
# The tree stage times estimated wires. On T23 the worst hold fell from
# +8.0 ps there to -6.4 ps on the routed layout, so the tree stage keeps
# 15 ps and the ECO repairs the rest on extracted wires. Shift paths keep
# 8 ps.
HOLD_SLACK_MARGIN    = 15
SCAN_HOLD_MARGIN     = 8
# The flat check reads the 32 scan inputs of the banks' chains up to 1.7 ps
# worse than the bank's timing view does (clocking document, section 5.1).
# The constraints apply this margin to those ports only.
PORT_HOLD_MARGIN     = 5
# HB4xp67 gives the most delay for its area (about 440 ps/um2 at FF, HB1xp67
# 350).
HOLD_BUFFER_CELLS    = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
                       HB4xp67_ASAP7_75t_R
HOLD_BUFFER_PERCENT  = 10
PORT_BUFFER_CELL     = BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
GRT_LAYER_ADJUSTMENT = 0.25
# Setup is not repaired on the global routes, whose margin lies below any
# reading, and is left to the routed ECO. The global routes detour round
# the writeback buffer in the spine centre: T40 read -83.0 ps there
# (u_snp_arb), and the repair that this started also padded every hold end
# that it found, 934 hold buffers against a clock tree that the global
# routes read 53 ps wide at SS (10 ps at placement). On T42 the same path
# read +69.1 ps routed, and the hold buffers took 2.22% of the cell area
# against 3.36%. T44 read -175.5 ps there, under a margin of -100 ps, and
# the repair added 16,307 buffers, which the router could not route.
GRT_SETUP_MARGIN     = -1000
# Electrical repair on the global routes buffered 12,912 spine nets as long
# wires (14,544 buffers, 28,702 to 46,813 cells) for one slew violation, so
# the top repairs limits at placement and after routing only.
GRT_REPAIR_DESIGN    = 0
# Hold read up to 16 ps worse on the global routes than after extraction,
# and its repair there took 3,662 buffers, mostly into the stations. The
# top repairs hold after the clock tree and on extracted parasitics.
GRT_REPAIR_HOLD      = 0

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
# The ECO times the open extractor's parasitics, which are sign-off's, and
# extracts again before each round, so a round's edits are read once routed
# and repaired by the next round. The margins cover only the residual
# between the router's timer and sign-off's on one SPEF, under 0.1 ps on
# T23, hence 2 ps for hold (clocking document, section 6.3). The setup
# margin stays at 15 ps, which no round of T23 came near (53.8 ps before its
# first round).
ECO_SETUP_MARGIN     = 15
ECO_HOLD_MARGIN      = 2
ECO_ROUTE_PASSES     = 3
ECO_UNLOCK_RADIUS    = 5
# Electrical repair and setup buffering on the routed top put repeaters on
# the port wires over the banks, where no row is. The legalizer moved 1,321
# of them up to 124 um and the reroute left 30,875 violations, so the top's
# ECO sizes cells and adds hold buffers only.
ECO_REPAIR_DESIGN    = 0
ECO_SETUP_OPTIONS    = -skip_buffering
# Drivers of pins over their slew limit are resized instead (flow/eco.tcl).
# Sign-off found 26 pins over 320 ps at SS on W-T1, and 13 up to 550 ps on
# T38, behind an AO32x1 46 um from its station register.
ECO_SLEW_SIZING      = 1
ECO_SLEW_BUFFER      = BUFx4_ASAP7_75t_R
# Delay cells on input paths short of the port-input setup goal (50 ps at
# sign-off) go back to faster cells where hold keeps 10 ps.
ECO_PORT_SETUP_GOAL  = 55
ECO_PORT_RECOVERY_HOLD = 10
ECO_PORT_RECOVERY_CELLS = BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
# The port registers' arrival is measured again on the extracted wires of
# the first round, and every clock pin takes one more BUFx4 while their
# midpoint lies more than half a step below 450 ps (flow/eco.tcl). The first
# step is taken for 20 ps, a BUFx4 at the pin being about 23 ps at SS.
CLOCK_ROOT_TRIM      = 450 BUFx4_ASAP7_75t_L
ROOT_TRIM_STEP       = 20
ROOT_TRIM_ROOM       = DECAP*

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------
FILL_CELLS           = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
                       FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
KLAYOUT_TECH         = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELL_FILES       = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                       $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                       $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
BLOCK_GDS            = $(BANK_WORK)/10_final.gds
GDS_ALLOW_EMPTY      = fake.*
PICTURE_WIDTH        = 1000
