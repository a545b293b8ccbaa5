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
# M5 and M6 serve the spine and front-end cells only. M7, M8 and M9 run over
# the banks, with the M9 straps under the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 20.0 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 20.0 -offset 2.000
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
# Each bank brings its supply on M6 straps, which the top's M7 straps land on.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells sf_bank \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
