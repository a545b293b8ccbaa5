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
# The top's logic is LVT or SLVT, and its registers any Vt. With RVT logic
# left out and LVT registers (run G-T1) the hold buffers took 3.90% of the
# cell area. With every Vt offered (G-T2) synthesis chose RVT for the
# spine's buffers, which read 134 ps short at global route, and the repair
# there added 13,647 buffers and broke the scan feedthroughs (-68.5 ps).
DONT_USE_CELLS      += A*_ASAP7_75t_R B*_ASAP7_75t_R I*_ASAP7_75t_R N*_ASAP7_75t_R \
                       O*_ASAP7_75t_R X*_ASAP7_75t_R M*_ASAP7_75t_R F*_ASAP7_75t_R
CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Delay cells on input paths short of the port-input goal are swapped for
# the cells whose delay spreads least between SS and FF, so that a path
# padded to its hold floor at FF is shortest at SS (the clocking document,
# section 9.2). The SLVT delay cells spread 1.62 to 1.72 against 1.90 to
# 2.05 for the RVT ones that hold repair places.
ECO_PORT_RECOVERY_CELLS = BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL \
                       HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
