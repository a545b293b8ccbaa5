# ============================================================================
# area_damage.awk : DEF with SLVT and hold buffers over their limits
# ============================================================================

# Every second RVT logic cell becomes SLVT, and 4,000 unconnected hold
# buffers named as hold repair names them are added near the origin.
BEGIN { added = 4000 }

/^COMPONENTS [0-9]+ ;/ {
  print "COMPONENTS " ($2 + added) " ;"
  in_components = 1
  next
}

in_components && /^END COMPONENTS/ {
  for (i = 0; i < added; i++) {
    printf "    - hold%d HB4xp67_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;\n", 9000000 + i
  }
  in_components = 0
}

in_components && /_ASAP7_75t_R / && !/TAPCELL/ {
  if (count++ % 2 == 0) {
    sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ")
  }
}

{ print }
