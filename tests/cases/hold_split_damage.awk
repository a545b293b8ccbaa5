# ============================================================================
# hold_split_damage.awk : layout with every delay cell made a buffer
# ============================================================================
/^COMPONENTS/ { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside { gsub(/HB[123]xp67_ASAP7_75t_R/, "BUFx2_ASAP7_75t_R") }
{ print }
