# ============================================================================
# clock_damage.awk : bank netlist with slow clock leaf buffers
# ============================================================================

# The first ten leaf buffers of the clock tree become delay cells, which
# leaves their flops late against the rest of the tree.
/^ *BUF[0-9a-z]+_ASAP7_75t_L clkbuf_leaf_/ && swapped < 10 {
  sub(/BUF[0-9a-z]+_ASAP7_75t_L/, "HB4xp67_ASAP7_75t_L")
  swapped++
}

{ print }
