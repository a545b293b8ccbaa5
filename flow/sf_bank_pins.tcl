# ============================================================================
# sf_bank_pins.tcl : bank pins on the spine edge
# ============================================================================

# Every pin is on the bottom edge, which faces the spine in R0. The data
# group (mesh response and writeback) takes the east end next to the
# dirty-line buffer, the request, response, snoop and register pins the
# west end, and the clock pin the middle.
#
# The pins use M5 alone. In the banks mirrored about the vertical axis (MY
# and R180) the M3 and M5 pins cannot both land on the top's tracks, since
# twice the M3 offset and twice the M5 offset differ in their remainder, and
# every layer from M2 up allows right-way wires on its tracks only.
set data_pins [get_ports {mrsp_valid mrsp[*] mrsp_data[*] dlb_low wb_*}]
set control_pins [get_ports {rst_n req_valid req[*] rsp_valid rsp_data[*] init_done
                             snp_valid snp[*] snp_credit csr_* err_*}]
set scan_pins [get_ports scan_*]

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set data_count [llength $data_pins]
set control_count [llength $control_pins]
set split [expr {$die_x1 * $control_count / double($data_count + $control_count)}]
set corner 2.0
set scan_end [expr {$die_x1 - $corner - 4.0}]

set_io_pin_constraint -pin_names $control_pins \
  -region [format "bottom:%.3f-%.3f" $corner $split]
set_io_pin_constraint -pin_names $data_pins \
  -region [format "bottom:%.3f-%.3f" $split $scan_end]

# The scan pins close the east end. The top's scan ports are on its west
# edge, and this end faces the spine centre in every orientation, so the
# longest scan feedthrough of the top runs to the west end of an east bank.
set_io_pin_constraint -pin_names $scan_pins \
  -region [format "bottom:%.3f-%.3f" $scan_end [expr {$die_x1 - $corner}]]

# The clock pin takes the middle of the edge, where it stays in every
# orientation. The bank's tree then reaches both ends equally, and the top's
# trunk ends at the same point of every bank.
set clock_x [expr {0.012 + 0.048 * round(($die_x1 / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.1] -force_to_die_boundary

# Bus bits stay together and in order.
foreach bus {req rsp_data snp csr_wdata csr_rdata mrsp mrsp_data wb_hdr wb_data} {
  set bits {}
  set width [llength [get_ports "$bus\[*\]"]]
  for {set i 0} {$i < $width} {incr i} {
    lappend bits [get_ports "$bus\[$i\]"]
  }
  set_io_pin_constraint -group -order -pin_names $bits
}

place_pins -hor_layers M4 -ver_layers M5 \
  -corner_avoidance $corner -min_distance 0.096
