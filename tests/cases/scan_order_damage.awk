# ============================================================================
# scan_order_damage.awk : netlist with one scan flop bypassed
# ============================================================================

# Run with the netlist given twice. The first scan flop whose output feeds
# another scan input directly is taken off its chain: the next flop takes
# its scan input instead, and its own scan input is tied low. The chain is
# still whole, one flop shorter than stitched.
FNR == 1 { pass++ }

pass == 1 && /^ *SDFH/ { flop = $2; flops[++count] = flop }
pass == 1 && flop != "" && match($0, /\.SI\([^)]*\)/) {
  scan_input[flop] = substr($0, RSTART + 4, RLENGTH - 5)
  fed_by_net[scan_input[flop]] = flop
}
pass == 1 && flop != "" && match($0, /\.QN\([^)]*\)/) {
  output[flop] = substr($0, RSTART + 4, RLENGTH - 5)
}
pass == 1 && /;$/ { flop = "" }

pass == 2 && FNR == 1 {
  for (i = 1; i <= count && victim == ""; i++) {
    if (output[flops[i]] in fed_by_net) {
      victim = flops[i]
      next_flop = fed_by_net[output[victim]]
    }
  }
  if (victim == "") {
    print "scan_order_damage.awk: no flop feeds another directly" > "/dev/stderr"
    exit 1
  }
  print "scan_order_damage.awk: " victim " bypassed, " next_flop " takes its scan input" > "/dev/stderr"
}

pass == 2 && /^ *SDFH/ { flop = $2 }
pass == 2 && flop == victim && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI(1'b0)")
}
pass == 2 && flop == next_flop && /\.SI\(/ {
  sub(/\.SI\([^)]*\)/, ".SI(" scan_input[victim] ")")
}
pass == 2 && /;$/ { flop = "" }
pass == 2 { print }
