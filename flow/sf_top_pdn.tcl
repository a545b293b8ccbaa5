# ============================================================================
# sf_top_pdn.tcl : top supply mesh from M9 down to the rails
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 serve the spine and front-end cells only. M8 and M9 carry
# nothing but supply, so they take the widest strap the kit allows on the
# least pitch that its wide-metal spacing leaves. The floorplan document
# derives the widths and pitches from each bank's current.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_UPPER_WIDTH) -spacing $::env(PDN_UPPER_SPACING) \
  -pitch $::env(PDN_UPPER_PITCH) -offset $::env(PDN_UPPER_OFFSET)
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_UPPER_WIDTH) -spacing $::env(PDN_UPPER_SPACING) \
  -pitch $::env(PDN_UPPER_PITCH) -offset $::env(PDN_UPPER_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Via pitches that the kit's spacing rules need above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Each bank brings its supply on M6 straps across its width. Over the banks
# the M7 straps stand closer than over the spine, with a VDD and VSS pair on
# each bank's vertical centre line, where the drop along the pins is
# largest. M7 keeps the tracks that the mesh and home agent wires need.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells sf_bank \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.256 \
  -pitch $::env(PDN_BANK_M7_PITCH) -offset $::env(PDN_BANK_M7_OFFSET)
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
