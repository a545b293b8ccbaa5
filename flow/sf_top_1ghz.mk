# ============================================================================
# sf_top_1ghz.mk : snoop filter top, 1 GHz grade: settings that differ from
# the 800 MHz top (flow/sf_top.mk), by flow stage
# ============================================================================
# The grade builds the release 1.3 function again at a 1,000 ps clock, on
# the same outline, pins, bank places, power grid, spare grid and scan
# chains, around the grade's bank. Only what the faster clock needs differs
# here, each with its reason (the clocking document, section on the 1 GHz
# grade).

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SDC_FILE             = constraints/1ghz/sf_top_func.sdc
SHIFT_SDC_FILE       = constraints/1ghz/sf_top_shift.sdc
# LVT unrestricted, RVT logic left out, as in the grade's bank
DONT_USE_CELLS      += *_ASAP7_75t_R
CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_L
