# ============================================================================
# sf_top_1ghz.mk : snoop filter top, 1 GHz grade: settings that differ from
# the 800 MHz top (flow/sf_top.mk), by flow stage
# ============================================================================
# The grade builds the base function with ECO 1 again at a 1,000 ps clock, on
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
# Timing views of hardened blocks
# ----------------------------------------------------------------------------
# The grade's top repairs setup against the bank's extracted slow view, as
# G-T13 was laid out, and meets every maximum budget there (make checks-1ghz).
BLOCK_LIB_SS_BUDGET  =

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Hold margin of the repair after the tree, on estimated wires. At 15 ps,
# as at 800 MHz, the hold buffers of G-T5 took 2.70% of the cell area at
# the tree and 2.68% at the end, over the 2.5% goal. The ECO repairs what
# the routed wires take, on sign-off's extraction, as in the bank (8 ps).
HOLD_SLACK_MARGIN    = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The grade repairs setup on the global routes, which the 800 MHz top
# leaves to its ECO. G-T13 read -84.4 ps there before the repair and
# +19.5 ps after it, and the ECO's sizing alone cannot take back a miss of
# that size.
GRT_SETUP_MARGIN     = 10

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
# A delay cell is swapped only where its loads keep 4 ps of hold, twice the
# ECO's hold margin. At 10 ps, as at 800 MHz, the worst tp_ input of G-T5
# kept an HB4xp67_ASAP7_75t_R of 105.6 ps at SS and read +48.7 ps against
# the +50 ps goal.
ECO_PORT_RECOVERY_HOLD = 4
# The hold repair pads input paths with buffers as well (BUFx4_ASAP7_75t_L
# and BUFx3_ASAP7_75t_SL on the worst tp_ input of G-T6, which kept 34.6 ps
# of hold at FF and read +44.3 ps of setup), so those are swapped too.
ECO_PORT_RECOVERY_BUFFERS = 1
# Each clock's pin is trimmed on its own port registers. On G-T7 those of
# axi_clk lay 40 to 50 ps before those of clk after routing, so one cell at
# both pins, as at 800 MHz, left 311 of clk's port registers over 480 ps.
ROOT_TRIM_EACH       = 1
