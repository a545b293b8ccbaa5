# ============================================================================
# floorplan_damage.awk : bank DEF with three floorplan faults
# ============================================================================

# The first directory macro loses its mirror, scan_en moves to M4, and the
# first scan input met in NETS is cut off its chain.
/^COMPONENTS/ { section = "components" }
/^PINS/       { section = "pins" }
/^NETS/       { section = "nets" }
/^END /       { section = "" }

section == "components" && !unmirrored && / fakeram_256x128 .* FN ;/ {
  sub(/ FN ;/, " N ;")
  unmirrored = 1
}

section == "pins" && /^ *- / {
  in_scan_enable = ($2 == "scan_en")
}
section == "pins" && in_scan_enable && / LAYER M5 / {
  sub(/ LAYER M5 /, " LAYER M4 ")
}

section == "nets" && !cut && /\( [^ ]+ SI \)/ {
  sub(/\( [^ ]+ SI \)/, "")
  cut = 1
}

{ print }
