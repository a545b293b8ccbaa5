# ============================================================================
# clock_table.tcl : clock insertion by instance for chip integration
# ============================================================================

set check_name "clock table"
source [file join [file dirname [info script]] flat_setup.tcl]

# Targets
set insertion_limit 600.0
set skew_limit      100.0
set port_target     450.0
set port_window      30.0

# An input fault stops the run before the table is written. A missed target
# is only reported in the table.
proc stop {item figure} {
  puts [format "FAIL  %-24s %s" $item $figure]
  puts "FAIL  $::check_name"
  exit 1
}

proc note {item figure} {
  puts [format "NOTE  %-24s %s" $item $figure]
}

proc pass {item figure} {
  puts [format "PASS  %-24s %s" $item $figure]
}

foreach variable {CLOCK_TABLE_FILE CLOCK_TABLE_EXTRACTION} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    stop input "$variable is not set"
  }
}
set table_file $::env(CLOCK_TABLE_FILE)
set extraction $::env(CLOCK_TABLE_EXTRACTION)
if {[llength $extraction] != 4 || ![dict exists $extraction top] || ![dict exists $extraction bank]} {
  stop input "CLOCK_TABLE_EXTRACTION '$extraction' does not name top and bank"
}
dict for {level origin} $extraction {
  if {$origin ni {sign-off flow}} {
    stop input "CLOCK_TABLE_EXTRACTION gives '$origin' for $level, not sign-off or flow"
  }
}
set commit [expr {[info exists ::env(CLOCK_TABLE_COMMIT)] ? [string trim $::env(CLOCK_TABLE_COMMIT)] : ""}]

# ----------------------------------------------------------------------------
# Parasitics of the clock network
# ----------------------------------------------------------------------------
# Unused outputs and constant drivers have no parasitics and are allowed. A
# driver in the clock network without them means a SPEF that does not match
# its netlist.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  stop parasitics "annotation report not understood"
}
set clock_drivers {}
# Clock ports drive their trees as ports, not pins
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    if {[sta::is_clock $pin]} {
      lappend clock_drivers $name
    }
  } elseif {[get_ports -quiet $name] ne ""} {
    if {$name in $clock_sources} {
      lappend clock_drivers $name
    }
  } else {
    stop parasitics "unannotated driver $name is neither a pin nor a port"
  }
}
if {[llength $clock_drivers] > 0} {
  stop parasitics [format "%d drivers in the clock network without parasitics, first %s" \
                     [llength $clock_drivers] [lindex $clock_drivers 0]]
}
pass parasitics "$unannotated drivers without parasitics, none in the clock network"

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
# Flops are the register clock pins. Clock gates drive clocks and are not
# sinks. A macro shows among the registers by one clock pin only, so every
# pin of its own ending in clk (clk, rclk, wclk) is taken.
proc instance_group {name} {
  if {[regexp {^([^/]+)/} $name -> bank] && [lsearch -exact $::banks $bank] >= 0} {
    return $bank
  }
  return top
}

set macro_cells {}
foreach lib $::env(MACRO_LIB_FILES) {
  lappend macro_cells [file rootname [file tail $lib]]
}

proc drives_clock {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

set sinks {}
set macros [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macro_cells} {
    dict set macros [get_full_name $cell] $cell
    continue
  }
  if {![drives_clock $cell]} {
    lappend sinks [list $pin [get_full_name $pin] flop]
  }
}
dict for {name cell} $macros {
  foreach pin [get_pins -of_objects $cell] {
    if {[regexp {clk$} [get_full_name $pin]]} {
      lappend sinks [list $pin [get_full_name $pin] SRAM]
    }
  }
}
if {[llength $sinks] == 0} {
  stop "clock sinks" "no register or macro clock pins found"
}

# ----------------------------------------------------------------------------
# Arrival of the rising clock edge
# ----------------------------------------------------------------------------
# Insertion is the midpoint of early and late arrival, so that the derates do
# not show as spread. The 600 ps limit is held on the late arrival.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return [list $clock $early $late [expr {($early + $late) / 2.0}]]
}

set arrivals [dict create]
set unparsed {}
foreach corner {slow fast} {
  foreach sink $sinks {
    lassign $sink pin name kind
    set timing [arrival $pin $corner]
    if {$timing eq ""} {
      lappend unparsed "$name ($corner)"
      continue
    }
    dict set arrivals $corner $name [list {*}$timing $kind [instance_group $name]]
  }
}
if {[llength $unparsed] > 0} {
  stop "clock sinks" [format "%d of %d arrivals without a rising clock edge, first %s" \
                        [llength $unparsed] [expr {2 * [llength $sinks]}] [lindex $unparsed 0]]
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set instances [concat top $banks]
set counts [dict create]
dict for {name entry} [dict get $arrivals slow] {
  lassign $entry clock early late middle kind group
  dict incr counts $clock
  dict incr counts $group
}
foreach name [concat $clocks $instances] {
  if {![dict exists $counts $name]} {
    stop "clock sinks" "no sinks found for $name"
  }
}
pass "clock sinks" [format "%d flop and SRAM clock pins on %s, all with both arrivals" \
                      [llength $sinks] [join $clocks " and "]]

# ----------------------------------------------------------------------------
# Insertion by instance, clock and kind
# ----------------------------------------------------------------------------
set groups [dict create]
foreach corner {slow fast} {
  dict for {name entry} [dict get $arrivals $corner] {
    lassign $entry clock early late middle kind group
    dict lappend groups [list $group $clock $kind] [list $corner $middle $late $name]
  }
}

proc span {entries corner} {
  set values {}
  set latest {}
  foreach entry $entries {
    lassign $entry entry_corner middle late name
    if {$entry_corner eq $corner} {
      lappend values $middle
      if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late $name]
      }
    }
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $latest]
}

proc verdict {ok} {
  return [expr {$ok ? "met" : "missed"}]
}

proc ps {value} {
  return [format "%.1f" $value]
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,} number
  return $number
}

set insertion_rows {}
set latest {0.0 ""}
foreach group $instances {
  foreach clock $clocks {
    foreach kind {flop SRAM} {
      set key [list $group $clock $kind]
      if {![dict exists $groups $key]} {
        continue
      }
      set entries [dict get $groups $key]
      lassign [span $entries slow] count slow_low slow_high slow_latest
      lassign [span $entries fast] - fast_low fast_high
      if {[lindex $slow_latest 0] > [lindex $latest 0]} {
        set latest $slow_latest
      }
      lappend insertion_rows [list $group $clock $kind [grouped $count] [ps $slow_low] [ps $slow_high] \
        [ps $fast_low] [ps $fast_high] [ps [lindex $slow_latest 0]] \
        [verdict [expr {[lindex $slow_latest 0] <= $insertion_limit}]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock targets over the top and all eight banks
# ----------------------------------------------------------------------------
set target_rows {}
set missed 0

# Insertion limit
lassign $latest late_value late_pin
set ok [expr {$late_value <= $insertion_limit}]
incr missed [expr {!$ok}]
lappend target_rows [list "Insertion, late" SS [format "at most %.0f" $insertion_limit] [ps $late_value] \
                       [verdict $ok] "``$late_pin``"]

# Skew of clk
foreach corner {slow fast} {
  foreach {item kinds} {"clk skew, flops" {flop} "clk skew, flops and SRAM" {flop SRAM}} {
    set low ""
    set high ""
    dict for {name entry} [dict get $arrivals $corner] {
      lassign $entry clock early late middle kind group
      if {$clock ne "clk" || $kind ni $kinds} {
        continue
      }
      if {$low eq "" || $middle < [lindex $low 0]} {
        set low [list $middle $name]
      }
      if {$high eq "" || $middle > [lindex $high 0]} {
        set high [list $middle $name]
      }
    }
    set skew [expr {[lindex $high 0] - [lindex $low 0]}]
    set ok [expr {$skew <= $skew_limit}]
    incr missed [expr {!$ok}]
    lappend target_rows [list $item [expr {$corner eq "slow" ? "SS" : "FF"}] [format "at most %.0f" $skew_limit] \
                           [ps $skew] [verdict $ok] "``[lindex $low 1]`` to\n``[lindex $high 1]``"]
  }
}

# ----------------------------------------------------------------------------
# Port registers of the top
# ----------------------------------------------------------------------------
# The registers that take a top input or drive a top output, found through
# the logic between them and the port. The clock ports and the scan enable,
# which reaches every scan flop, are left out.
set port_registers [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {clk axi_clk scan_en}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {[instance_group $cell_name] ne "top"} {
      continue
    }
    foreach clock_pin [get_pins -quiet $cell_name/CLK] {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}
if {[dict size $port_registers] == 0} {
  stop "port registers" "no top register reached from a port"
}

# Clock gates at a port are found the same way, and are not sinks.
set gates 0
dict for {pin unused} $port_registers {
  if {![dict exists $arrivals slow $pin]} {
    if {![drives_clock [get_cells -of_objects [get_pins $pin]]]} {
      stop "port registers" "$pin has no arrival and is no clock gate"
    }
    dict unset port_registers $pin
    incr gates
  }
}
if {[dict size $port_registers] == 0} {
  stop "port registers" "no top flop reached from a port"
}

set port_rows {}
set worst {0.0 ""}
set outside_all 0
foreach clock $clocks {
  set values {}
  set outside 0
  foreach pin [dict keys $port_registers] {
    lassign [dict get $arrivals slow $pin] pin_clock early late middle
    if {$pin_clock ne $clock} {
      continue
    }
    lappend values $middle
    set offset [expr {$middle - $port_target}]
    if {abs($offset) > $port_window} {
      incr outside
    }
    if {abs($offset) > abs([lindex $worst 0])} {
      set worst [list $offset $pin]
    }
  }
  if {[llength $values] == 0} {
    continue
  }
  incr outside_all $outside
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend port_rows [list $clock [grouped [llength $values]] [ps [tcl::mathfunc::min {*}$values]] \
                       [ps [tcl::mathfunc::max {*}$values]] [ps $mean] [grouped $outside] [verdict [expr {$outside == 0}]]]
}
set ok [expr {$outside_all == 0}]
incr missed [expr {!$ok}]
lappend target_rows [list "Port registers" SS [format "%.0f +/- %.0f" $port_target $port_window] \
                       [format "%+.1f" [lindex $worst 0]] [verdict $ok] "``[lindex $worst 1]``"]
pass "port registers" [format "%d top flops at a port, %d clock gates left out" [dict size $port_registers] $gates]

# ----------------------------------------------------------------------------
# Arrival at the bank clock pins
# ----------------------------------------------------------------------------
set bank_rows {}
foreach bank $banks {
  set row [list $bank]
  foreach corner {slow fast} {
    set pin [get_pins -quiet $bank/clk]
    set timing [expr {$pin eq "" ? "" : [arrival $pin $corner]}]
    if {$timing eq ""} {
      stop "bank clock pins" "$bank/clk has no rising clock arrival ($corner)"
    }
    lappend row [ps [lindex $timing 3]]
  }
  lappend bank_rows $row
}

# ----------------------------------------------------------------------------
# Table file
# ----------------------------------------------------------------------------
# A cell may hold several lines. Its row then continues on lines whose first
# column is blank, as simple tables allow.
proc rst_table {channel header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      foreach line [split $cell "\n"] {
        lset widths $column [expr {max([lindex $widths $column], [string length $line])}]
      }
      incr column
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]

  puts $channel $rule
  puts $channel [rst_line $header $widths 0]
  puts $channel $rule
  foreach row $rows {
    set height 1
    foreach cell $row {
      set height [expr {max($height, [llength [split $cell "\n"]])}]
    }
    for {set index 0} {$index < $height} {incr index} {
      puts $channel [rst_line $row $widths $index]
    }
  }
  puts $channel $rule
  puts $channel ""
}

proc rst_line {row widths index} {
  set cells {}
  foreach cell $row width $widths {
    lappend cells [format "%-*s" $width [lindex [split $cell "\n"] $index]]
  }
  return [string trimright [join $cells "  "]]
}

proc paragraph {channel text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      puts $channel $line
      set line $word
    } elseif {$line eq ""} {
      set line $word
    } else {
      append line " $word"
    }
  }
  puts $channel $line
  puts $channel ""
}

proc heading {channel title} {
  puts $channel $title
  puts $channel [string repeat = [string length $title]]
  puts $channel ""
}

proc input_row {role path} {
  set modified [clock format [file mtime $path] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
  set digest [string range [lindex [exec sha256sum $path] 0] 0 11]
  return [list $role "``$path``" $modified $digest]
}

proc origin_text {origin} {
  if {$origin eq "sign-off"} {
    return "the extraction of the sign-off run"
  }
  return "the flow's own extraction (``10_final.spef``), one file serving both corners"
}

# Title and inputs
file mkdir [file dirname $table_file]
set channel [open $table_file.new w]
puts $channel ".. [string repeat = 74]"
puts $channel ".. clock_table.rst : generated by make clock-table from checks/clock_table.tcl"
puts $channel ".. [string repeat = 74]"
puts $channel ""
set title "Glenelg-SF snoop filter: clock insertion table"
puts $channel [string repeat = [string length $title]]
puts $channel $title
puts $channel [string repeat = [string length $title]]
puts $channel ""
paragraph $channel "This file is generated by ``make clock-table`` from\
  ``checks/clock_table.tcl`` and is not edited by hand. It gives the clock insertion\
  of the top and of each of the eight banks in the final layouts of both levels,\
  timed flat with the top's func constraints and propagated clocks. Every figure is\
  in ps from the top's port of the clock to the rising edge at the sink. Insertion is\
  the midpoint of early and late arrival, so that the derates do not count as\
  spread, and only the [format %.0f $insertion_limit] ps limit is held on the late arrival."

heading $channel "1. Layouts read"
if {[dict get $extraction top] eq [dict get $extraction bank]} {
  set text "The parasitics of both levels are [origin_text [dict get $extraction top]]."
} else {
  set text "The top's parasitics are [origin_text [dict get $extraction top]]. The bank's\
    parasitics are [origin_text [dict get $extraction bank]]."
}
if {$commit ne ""} {
  append text " The table was made in a checkout at commit ``$commit``. The layout files\
    do not record the commit they were built from."
} else {
  append text " No commit of the checkout was available when the table was made."
}
paragraph $channel $text
paragraph $channel "The files read are listed below, with their time of change and the first\
  12 digits of their SHA-256."
rst_table $channel {File Path Changed SHA-256} [list \
  [input_row "Top netlist" $flat(FLAT_TOP_NETLIST)] \
  [input_row "Bank netlist" $flat(FLAT_BANK_NETLIST)] \
  [input_row "Top SPEF, SS" $flat(FLAT_TOP_SPEF_SLOW)] \
  [input_row "Top SPEF, FF" $flat(FLAT_TOP_SPEF_FAST)] \
  [input_row "Bank SPEF, SS" $flat(FLAT_BANK_SPEF_SLOW)] \
  [input_row "Bank SPEF, FF" $flat(FLAT_BANK_SPEF_FAST)] \
  [input_row "Constraints" $flat(FLAT_SDC)]]

# Figures
heading $channel "2. Insertion by instance"
paragraph $channel "The least and the most insertion of each group of sinks are listed below,\
  in ps. The instance ``top`` is the top's own logic outside the banks. A flop is a\
  register clock pin, and an SRAM sink is a ``clk``, ``rclk`` or ``wclk`` pin of a\
  macro. Clock gates are not sinks. The last two columns give the latest late arrival\
  at SS and whether it is within [format %.0f $insertion_limit] ps."
rst_table $channel {Instance Clock Kind Sinks "SS least" "SS most" "FF least" "FF most" "SS late" Insertion} \
  $insertion_rows

heading $channel "3. Targets"
paragraph $channel "The clock targets are judged below over the top and all eight banks. The\
  skew of ``clk`` is the spread of insertion over its flops, and over its flops and\
  SRAM pins together. The port registers are the top's own flops that take a top\
  input or drive a top output, without the clock ports and ``scan_en``, and their\
  figure is the worst offset from [format %.0f $port_target] ps."
rst_table $channel {Target Corner "Limit (ps)" "Figure (ps)" Result Pins} $target_rows

heading $channel "4. Port registers"
paragraph $channel "The port registers of the top are listed below by clock, in ps at SS. The\
  $gates clock gates that a port reaches are not counted."
set window_header [format "Outside %.0f to %.0f" [expr {$port_target - $port_window}] [expr {$port_target + $port_window}]]
rst_table $channel [list Clock Flops Least Most Mean $window_header Result] $port_rows

heading $channel "5. Bank clock pins"
paragraph $channel "The insertion at each bank's ``clk`` pin is listed below, in ps. The part\
  of a bank's figures in section 2 that lies inside the bank is the difference."
rst_table $channel {Instance SS FF} $bank_rows
close $channel
file rename -force $table_file.new $table_file

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
note targets "$missed of [llength $target_rows] clock targets missed, see the table"
note table $table_file
puts "PASS  $check_name"
exit 0
