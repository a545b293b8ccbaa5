# ============================================================================
# floorplan_height_damage.awk : top DEF stretched past the region's height
# ============================================================================

# The die's upper edge moves to 240.5 um, half a micron over the
# derivative's region. Units are read from the DEF's own UNITS line.
/^UNITS DISTANCE MICRONS/ { units = $4 }

/^DIEAREA/ {
  $8 = int(240.5 * units)
}

{ print }
