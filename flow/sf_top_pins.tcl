# ============================================================================
# sf_top_pins.tcl : top pins by neighbour edge
# ============================================================================

# The tag pipeline, register, scan, clock and reset pins are on the west
# edge next to the front end. The mesh stop pins are on the north edge and
# the home agent pins on the south edge, over the spine centre, on M7 because
# the banks below them block M1 to M6.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set centre_x [expr {$die_x1 / 2.0}]
set spine_y0 [expr {$::env(CORE_MARGIN) + $bank_height}]
set spine_y1 [expr {$spine_y0 + $::env(SPINE_HEIGHT)}]
set reach $::env(CENTRE_PIN_REACH)

set tag_pins [get_ports {tp_* clk}]
set west_pins [get_ports {axi_* rst_n rst_axi_n slice_id* scan_*}]
set mesh_pins [get_ports mesh_*]
set home_pins [get_ports ha_*]

set_io_pin_constraint -pin_names $tag_pins \
  -region [format "left:%.3f-%.3f" [expr {$spine_y0 - $reach / 2}] [expr {$spine_y1 + $reach / 2}]]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $mesh_pins \
  -region [format "top:%.3f-%.3f" [expr {$centre_x - $reach}] [expr {$centre_x + $reach}]]
set_io_pin_constraint -pin_names $home_pins \
  -region [format "bottom:%.3f-%.3f" [expr {$centre_x - $reach}] [expr {$centre_x + $reach}]]

place_pins -hor_layers {M4 M6} -ver_layers M7 \
  -corner_avoidance 2.0 -min_distance 0.128
