# ============================================================================
# flat_timing_damage.sed : functional clock period cut to 900 ps
# ============================================================================
s/create_clock -name clk -period 1250/create_clock -name clk -period 900/
