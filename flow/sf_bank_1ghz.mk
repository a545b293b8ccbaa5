# ============================================================================
# sf_bank_1ghz.mk : bank partition, 1 GHz grade: settings that differ from
# the 800 MHz bank (flow/sf_bank.mk), by flow stage
# ============================================================================
# The grade builds the base function with ECO 1 again at a 1,000 ps clock, on
# the same outline, pins, macro places, power grid, spare grid and scan
# chains. Only what the faster clock needs differs here, each with its
# reason (the clocking document, section on the 1 GHz grade).

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SDC_FILE             = constraints/1ghz/sf_bank_func.sdc
SHIFT_SDC_FILE       = constraints/1ghz/sf_bank_shift.sdc
# Synthesis chooses the threshold voltage of every cell against the
# 1,000 ps clock, with LVT unrestricted and SLVT planned at no more than 25%
# of the cells. With RVT logic left out (run G-B1) the bank routed at +24.3
# ps but took 3.49% of its cell area in hold buffers, because every
# register became LVT and its scan and memory paths got faster. With every
# Vt offered (G-B2) it routed at +26.6 ps with 1.96% in hold buffers.
