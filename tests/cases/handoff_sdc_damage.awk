# ============================================================================
# handoff_sdc_damage.awk : resolved SDC with plain slow-corner latencies
# ============================================================================
# Each reference pin is dropped, and its mean clock arrival at the slow
# corner, as the file's head gives it, is folded into the budget.

# Slow arrival of each clock from the head
/^#   [a-z_]+ at / {
  clock = $2
}
/^#     slow / && clock != "" {
  latency[clock] = $3
}

# Port budgets
/^set_(input|output)_delay / && /-reference_pin/ {
  match($0, /-clock \[get_clocks \{[^}]+\}\]/)
  name = substr($0, RSTART + 20, RLENGTH - 22)
  shift = ($1 == "set_input_delay") ? latency[name] : -latency[name]
  $2 = sprintf("%.4f", $2 + shift)
  sub(/ -reference_pin \[get_pins \{[^}]+\}\]/, "")
}

{ print }
