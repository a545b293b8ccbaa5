# ============================================================================
# pdn.tcl : power grid of one level
# ============================================================================

read_db $::env(RESULTS_DIR)/3_scan.odb

source $::env(PDN_TCL)
pdngen

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

write_db $::env(RESULTS_DIR)/4_pdn.odb
write_def $::env(RESULTS_DIR)/4_pdn.def
