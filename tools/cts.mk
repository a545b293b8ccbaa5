# ============================================================================
# cts.mk : tree builder options of the router
# ============================================================================

# laypnr's tree builder delays a clock's whole tree to the latency of a later
# one wherever paths cross between them (CTS-0957), which gave axi_clk 19
# single-fanout levels. Each clock root is padded to its planned arrival by
# the flow instead, so that wait is turned off.
CTS_TOOL_ARGS     = -no_tree_balance
