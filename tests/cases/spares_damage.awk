# ============================================================================
# spares_damage.awk : DEF with all but one spare cluster gone
# ============================================================================

# Every spare cell outside cluster c00 is dropped, and the first cell of
# c00 is left movable.
/^COMPONENTS [0-9]+ ;/ {
  in_components = 1
}

in_components && /^END COMPONENTS/ {
  in_components = 0
}

in_components && $2 ~ /^spare_c/ && $2 !~ /^spare_c00_/ {
  while ($0 !~ /;[ \t]*$/) {
    getline
  }
  next
}

in_components && $2 ~ /^spare_c00_0_/ {
  sub(/\+ FIXED/, "+ PLACED")
}

{ print }
