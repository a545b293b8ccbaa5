# ============================================================================
# budgets_damage.sed : a bank minimum above what the top delivers, and a
# maximum below what the top takes
# ============================================================================
s/^    req            45$/    req            80/
s/^set_input_delay  {\*}\$core_clock -max 950 \[get_ports mrsp_data\]$/set_input_delay  {*}$core_clock -max 600 [get_ports mrsp_data]/
