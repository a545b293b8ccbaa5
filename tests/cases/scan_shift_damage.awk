# ============================================================================
# scan_shift_damage.awk : netlist with one broken scan stage
# ============================================================================

# fault=enable ties the scan enable of the first scan flop low, which the
# chain trace cannot see. fault=cut ties its scan input low instead.
/^ *SDFH/ { in_flop = !done }

in_flop && fault == "enable" && /\.SE\(/ {
  sub(/\.SE\([^)]*\)/, ".SE(1'b0)")
  done = 1
  in_flop = 0
}

in_flop && fault == "cut" && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
  done = 1
  in_flop = 0
}

{ print }
