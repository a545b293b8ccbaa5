# ============================================================================
# ir_split.tcl : static drop of the top grid by layer
# ============================================================================

# The grid is solved at the sign-off power of every instance, fed at the
# sign-off feed points. The layers named in IR_IDEAL get a
# negligible resistance, so the drop that they carry is the difference to
# the run without them.

set net_name   $::env(IR_NET)
set volts      0.7
set ideal      [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]

if {[info exists ::env(IR_DEF)]} {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_DEF)
} else {
  read_db $::env(IR_DB)
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sheet and cut resistance
# ----------------------------------------------------------------------------
# The values are those of the sign-off analysis, in ohms a square and ohms
# a cut.
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38  V6 8.2  M7 0.401 V7 8.2  M8 0.401 V8 6.3
  M9 0.401 V9 6.3
}
dict for {layer value} $ohms {
  if {$layer in $ideal} {
    set value 1e-5
  }
  [$tech findLayer $layer] setResistance $value
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

set power [dict create]
set file [open $::env(IR_POWER) r]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "unparsed power line: $line"
  }
  dict set power [lindex $fields 0] [lindex $fields 5]
}
close $file

set bank_watts [expr {[info exists ::env(IR_BANK_WATTS)] ? $::env(IR_BANK_WATTS) : 0}]
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    set watts $bank_watts
  } elseif {[dict exists $power $name]} {
    set watts [dict get $power $name]
  } else {
    continue
  }
  if {[llength [info commands psm::set_inst_power]]} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  set total [expr {$total + $watts}]
}
puts [format "instance power %.4f W" $total]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------
# A partition is fed over its own pins. At the top the pins become plain
# wires, and the feed points of the sign-off configuration, each a square
# of its strap's width, become the pin.
set net [$block findNet $net_name]
if {$::env(IR_SOURCES) ne "pins"} {
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
  }
  set pin [odb::dbBPin_create $port]
  set m9 [$tech findLayer M9]

  set count 0
  set file [open $::env(IR_SOURCES) r]
  while {[gets $file line] >= 0} {
    if {[llength $line] != 3} {
      error "unparsed source line: $line"
    }
    lassign $line x y half
    odb::dbBox_create $pin $m9 \
      [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
      [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
    incr count
  }
  close $file
  $pin setPlacementStatus FIRM
  puts "feed points $count"
}

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT).voltage.csv
