# ============================================================================
# sf_top_wide.mk : snoop filter top, wide derivative: settings that differ
# from the 800 MHz top (flow/sf_top.mk), by flow stage
# ============================================================================
# The derivative builds the base function with ECO 1 again at
# 800 MHz in a region at most 240 um tall, around the derivative's bank
# (flow/sf_bank_wide.mk): the outline follows from the bank's view, with the
# spine, channels, west column, pin regions, bank orientations and clock
# pin of the base top (the floorplan document, section on the wide
# derivative). Only what the wider bank needs differs here.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SDC_FILE             = constraints/wide/sf_top_func.sdc
SHIFT_SDC_FILE       = constraints/wide/sf_top_shift.sdc
# The bank's directory macro, for the merge of the bank's GDS and the flat
# sessions of the checks
MACRO_LEF           += $(LEF_DIR)/fakeram_256x64.lef
MACRO_LIB_FILES     += $(LIB_DIR)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The spare grid is shifted so that its columns fall in the west column and
# in the three channels between the banks, now 205.2 um apart. With release
# 1.3's offset of 25 um the west column got no cluster on W-T1, and 155 of
# its port buffers and repeaters lay over 30 um from one (up to 69.1 um).
SPARE_OFFSET_X       = 2.5
# The spine centre holds the writeback buffer's data muxes. On the W-B5
# bank views the top's placement at 0.55 left 10,130 tracks of global-route
# overflow there (7,982 on W-T5) and 22 routing violations at x 411 to 414 um
# after the ECO (W-T6). At 0.50 the global route read 8,958 and the layout
# routed clean (W-T7).
PLACE_DENSITY        = 0.50
# The derivative keeps six spare flops a cluster (1.06% of its flops on
# W-T7) and no padding round the writeback buffer, as on W-T7, whose
# wider spine routed clean without them.
PLACE_PADDING_INSTANCES =
SPARE_CELLS          = SDFHx1_ASAP7_75t_R 6 AO22x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 \
                       NOR2x1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 AO21x1_ASAP7_75t_R 1 \
                       INVx1_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 1 HB1xp67_ASAP7_75t_R 1

# ----------------------------------------------------------------------------
# Timing views of hardened blocks
# ----------------------------------------------------------------------------
# The grade's top repairs setup against the bank's extracted slow view, as
# W-T7 was laid out, and meets every maximum budget there (make checks-wide).
BLOCK_LIB_SS_BUDGET  =

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The root delay is aimed so that the routed port registers lie under
# 450 ps and the ECO's trim brings each clock up to it. On W-T1 the tree
# stage put clk's flops at 455.4 ps with two cells, and routed its port
# registers lay at 444 to 485 ps before the trim, the west front end
# earliest and the mesh and home registers at the centre latest. axi_clk's
# lay at 395 to 400 ps, 40 ps before their tree-stage figure (437.9 ps).
# axi_clk's target of 490 ps then put its flops at 499.5 ps at the tree
# stage and its port registers at 490.7 to 494.9 ps routed (W-T5), which
# the trim cannot pull back. At 455 ps they lay at 440.2 to 444.7 ps (W-T7).
CLOCK_ROOT_DELAY     = clk 430 BUFx4_ASAP7_75t_L \
                       axi_clk 455 HB4xp67_ASAP7_75t_R/BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The top repairs setup on routed wires in its ECO. On W-T2 the global
# route read -10.6 ps (a register pair of u_snp_arb 70 ps apart in the
# tree), and the repair there, which sizes the whole layout before
# detailed routing, added 21,396 buffers and resized 19,898 cells, and the
# detailed route ended with 41,043 violations. W-T1 read +10.3 ps there,
# was left alone and routed clean.
GRT_SETUP_MARGIN     = -100

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Each clock is trimmed on its own port registers. clk's port registers
# span 35 to 47 ps routed (W-T3, W-T4), so their midpoint must lie within
# 6.6 ps of 450 ps, finer than any added cell: a BUFx4_ASAP7_75t_L moved
# it 24 ps on W-T1 and a BUFx2_ASAP7_75t_L 17.8 ps on W-T4, which left
# clk's port registers at 436 to 483 ps. A cell is added only for a gap
# over 20 ps, and the cells at the clock pins are then sized, one at a
# time, to the nearest midpoint (ROOT_TRIM_SIZES) wherever it lies over
# 3 ps from 450 ps. A BUFx2 added for W-T4's 8.5 ps gap and the delay cell
# sized to a BUFx6f read 0.9 ps from 450 ps, but the legalized move of the
# wider cell unsettled the ECO (hold -45.2 ps in its second round, setup
# -88.4 ps in its fourth), so the trim keeps the cells' places.
ROOT_TRIM_EACH       = 1
# Rounds of the ECO, which stops at the first round that finds nothing to
# repair. On W-T4's second ECO the third round repaired setup at a mesh
# output port and hold, and the reroute of its 393 nets left -10.7 ps of
# hold at the mesh inputs, with no round after it.
ECO_ROUNDS           = 5
CLOCK_ROOT_TRIM      = 450 BUFx2_ASAP7_75t_L
ROOT_TRIM_STEP       = 40
ROOT_TRIM_TOLERANCE  = 3
# BUFx2 only, the width of the trim cell: the cells keep their places,
# and on W-T5 a BUFx5 chosen for clk's first trim cell overlapped the
# second, 2.6 um from the pin, and the ECO's placement check stopped. With
# delay cells offered, on W-T4, clk's root cell became an HB1xp67 (45 ps of
# slew into the tree) and the later rounds read -116.9 ps at a mesh output.
ROOT_TRIM_SIZES      = BUFx2_ASAP7_75t_L
# Delay cells on input paths are swapped while the ECO reads the port
# inputs under this goal. On W-T3 the ECO read +60.4 ps against its 55 ps
# goal and left them, and the port-setup check, one corner a session,
# read +48.2 ps at tp_req_data[26] (an HB4xp67 and an HB2xp67 of hold
# padding), so the goal is 55 ps plus that 12.2 ps, rounded up.
ECO_PORT_SETUP_GOAL  = 70

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The region's height, which the floorplan check holds the die to
DIE_HEIGHT_MAX       = 240
