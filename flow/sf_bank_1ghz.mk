# ============================================================================
# sf_bank_1ghz.mk : bank partition, 1 GHz grade: settings that differ from
# the 800 MHz bank (flow/sf_bank.mk), by flow stage
# ============================================================================
# The grade builds the release 1.3 function again at a 1,000 ps clock, on
# the same outline, pins, macro places, power grid, spare grid and scan
# chains. Only what the faster clock needs differs here, each with its
# reason (the clocking document, section on the 1 GHz grade).

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SDC_FILE             = constraints/1ghz/sf_bank_func.sdc
SHIFT_SDC_FILE       = constraints/1ghz/sf_bank_shift.sdc
# Threshold voltage is the first lever: LVT is unrestricted and RVT logic is
# left out, so synthesis and repair choose between LVT and SLVT (SLVT planned
# at no more than 25% of the cells). Cells that the flow places by name
# (spares, hold and port buffers, decap, fill, the memory clock gates of the
# RTL) keep their own types. The inferred clock gates are the LVT twin.
DONT_USE_CELLS      += *_ASAP7_75t_R
CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_L
