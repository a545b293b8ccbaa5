# ============================================================================
# budgets_damage.sed : a bank minimum above what the top delivers, and a
# maximum below what the top takes
# ============================================================================
s/^    req            45$/    req            80/
s/^set_input_delay  {\*}\$core_clock -max 800 \$spine_broadcast$/set_input_delay  {*}$core_clock -max 600 $spine_broadcast/
