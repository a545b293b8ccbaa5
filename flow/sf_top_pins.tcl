# ============================================================================
# sf_top_pins.tcl : top pins by neighbour edge
# ============================================================================

# The tag pipeline, register, reset and the top's own scan pins are on the
# west edge next to the front end. The mesh stop pins are on the north edge
# and the home agent pins on the south edge, over the spine centre, on M7
# because the banks below them block M1 to M6. Each bank's scan pins lie on
# the edge beside that bank, so that no chain crosses the die.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_x1 / 2.0}]
set spine_y0 [expr {$::env(CORE_MARGIN) + $bank_height}]
set spine_y1 [expr {$spine_y0 + $::env(SPINE_HEIGHT)}]
set reach $::env(CENTRE_PIN_REACH)

set tag_pins [get_ports tp_*]
set west_pins [get_ports {axi_* rst_n rst_axi_n slice_id* scan_en}]
foreach chain {32 33 34 35} {
  lappend west_pins {*}[get_ports "scan_in\\\[$chain\\\] scan_out\\\[$chain\\\]"]
}
set mesh_pins [get_ports mesh_*]
set home_pins [get_ports ha_*]

set_io_pin_constraint -pin_names $tag_pins \
  -region [format "left:%.3f-%.3f" [expr {$spine_y0 - $reach / 2}] [expr {$spine_y1 + $reach / 2}]]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $mesh_pins \
  -region [format "top:%.3f-%.3f" [expr {$centre_x - $reach}] [expr {$centre_x + $reach}]]
set_io_pin_constraint -pin_names $home_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$centre_x - $reach}] [expr {$centre_x + $reach}]]

# ----------------------------------------------------------------------------
# Bank scan pins
# ----------------------------------------------------------------------------
# Bank b has chains 4b to 4b+3. Its pins take the middle of its column on
# the edge that it lies against, clear of the mesh and home agent pins.
set scan_reach 20.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sf_bank"} {
    continue
  }
  regexp {([0-9]+)$} [$inst getName] -> index
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set edge [expr {$index < 4 ? "top" : "bottom"}]
  set names {}
  for {set chain [expr {4 * $index}]} {$chain < 4 * $index + 4} {incr chain} {
    lappend names "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
  set_io_pin_constraint -pin_names [get_ports $names] \
    -region [format "%s:%.3f-%.3f" $edge [expr {$middle - $scan_reach}] [expr {$middle + $scan_reach}]]
}

# ----------------------------------------------------------------------------
# Clock pin
# ----------------------------------------------------------------------------
# The clock enters on the north edge over the channel at the spine centre,
# so that the trunk runs down the channel to the middle of the spine and
# reaches both ends of the die equally.
set west_column {}
set east_column {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sf_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getName] eq "u_bank1"} {
    set west_column [expr {[$box xMax] / double($dbu)}]
  } elseif {[$inst getName] eq "u_bank2"} {
    set east_column [expr {[$box xMin] / double($dbu)}]
  }
}
set clock_x [expr {($west_column + $east_column) / 2.0}]
# An M7 shape may not be an even multiple of the least width across its
# direction, so the pin takes the least width.
place_pin -pin_name clk -layer M7 -location [list $clock_x [expr {$die_y1 - 0.2}]] \
  -pin_size {0.032 0.4} -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers M7 \
  -corner_avoidance 2.0 -min_distance 0.128
