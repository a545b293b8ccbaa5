# ============================================================================
# cts.mk : tree builder and repair options of the router
# ============================================================================

# laypnr's tree builder delays a clock's whole tree to the latency of a later
# one wherever paths cross between them (CTS-0957), which gave axi_clk 19
# single-fanout levels. Each clock root is padded to its planned arrival by
# the flow instead, so that wait is turned off.
CTS_TOOL_ARGS     = -no_tree_balance

# After routing, laypnr's hold repair by default also pads ends that meet
# the margin narrowly. On the top of run T18 that turned 19 missing ends
# (-9.4 ps) into 2,116 new cells, most on ends between 0 and 4.5 ps. The
# ECO stage repairs the missing ends only.
ECO_HOLD_TOOL_ARGS = -hold_missed_only
