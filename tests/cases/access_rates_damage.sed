# ============================================================================
# access_rates_damage.sed : workload log with one gated clock edge too many
# ============================================================================
s/^\(ACCESS bank 0 port dir0_clk enabled [0-9]*\) edges \([0-9]*\)$/\1 edges 9\2/
