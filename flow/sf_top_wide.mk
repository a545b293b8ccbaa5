# ============================================================================
# sf_top_wide.mk : snoop filter top, wide derivative: settings that differ
# from the 800 MHz top (flow/sf_top.mk), by flow stage
# ============================================================================
# The derivative builds the release 1.3 function with ECO 1 again at
# 800 MHz in a region at most 240 um tall, around the derivative's bank
# (flow/sf_bank_wide.mk): the outline follows from the bank's view, with the
# spine, channels, west column, pin regions, bank orientations and clock
# pin of release 1.3 (the floorplan document, section on the wide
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
# Checks
# ----------------------------------------------------------------------------
# The region's height, which the floorplan check holds the die to
DIE_HEIGHT_MAX       = 240
