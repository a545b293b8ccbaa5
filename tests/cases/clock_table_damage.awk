# ============================================================================
# clock_table_damage.awk : top netlist with the axi_clk tree cut
# ============================================================================

# The root buffer of the axi_clk tree is tied low, so no flop of that clock
# sees a clock edge.
/clkbuf_0_axi_clk \(\.A\(axi_clk\)/ {
  sub(/\.A\(axi_clk\)/, ".A(1'b0)")
  cut++
}

{ print }

END {
  if (!cut) {
    print "clock_table_damage.awk: no axi_clk root buffer found" > "/dev/stderr"
    exit 1
  }
}
