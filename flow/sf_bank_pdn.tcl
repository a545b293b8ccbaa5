# ============================================================================
# sf_bank_pdn.tcl : bank grid from M1 rails to M6 pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the bank's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The memories have their supply stripes on M4, 0.096 um wide across each
# memory, under the core M5 straps. The drop along those stripes to the
# nearest M5 strap set the bank's worst point, so each memory gets M5 straps
# of its own at a close pitch, with a VDD and VSS pair on its centre line.
foreach {memory offset} $::env(PDN_MEMORY_M5_OFFSETS) {
  define_pdn_grid -name $memory -voltage_domains CORE -macro -cells $memory \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $memory -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $::env(PDN_MEMORY_M5_PITCH) -offset $offset
  add_pdn_connect -grid $memory -layers {M4 M5}
  add_pdn_connect -grid $memory -layers {M5 M6}
}
