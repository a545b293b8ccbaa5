# ============================================================================
# sf_bank_wide.mk : bank partition, wide derivative: settings that differ
# from the 800 MHz bank (flow/sf_bank.mk), by flow stage
# ============================================================================
# The derivative builds the base function with ECO 1 again at
# 800 MHz in a region at most 240 um tall: a bank core of 334 rows, its
# directory as eight 256x64 macros along the far edge, the same pins on the
# long edge facing the spine (the floorplan document, section on the wide
# derivative). Only what the region and the macros need differs here.

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SDC_FILE             = constraints/wide/sf_bank_func.sdc
SHIFT_SDC_FILE       = constraints/wide/sf_bank_shift.sdc
# The directory's macro, in every stage from synthesis on
MACRO_LEF           += $(LEF_DIR)/fakeram_256x64.lef
MACRO_LIB_FILES     += $(LIB_DIR)/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two banks, the 50.22 um spine and the top's 2.16 um margins fit 240 um
# with a bank core of at most 90.18 um (334 rows of 0.27 um); the width
# follows from the 54% utilization. It is frozen at release 1.5's, which
# the top's outline counts on.
FLOORPLAN_TCL        = flow/sf_bank_wide_floorplan.tcl
CORE_ROWS            = 334
CORE_WIDTH           = 192.24
DIR_MACRO            = fakeram_256x64
DIR_MACRO_COUNT      = 8
DIR_CHANNEL          = 12.0
DIR_PAIR_GAP         = 3.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The 256x64 has the supply stripes of the 256x128 on half its height.
PDN_MEMORY_M5_OFFSETS = fakeram_256x64 0.74 fakeregfile_64x64 0.74

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
MACRO_CLOCK_TARGETS  = fakeram_256x64 140 fakeregfile_64x64 140 fakeregfile_32x46 140

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
PET_BESIDE_BUFFER    = 1
