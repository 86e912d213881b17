# SRAM CLOCK BUFFERS
# Each channel's five SRAM clock pins hang on one buffer beside them. Its
# input taps the clock tree net that brings the pins closest to the
# scheduled offset, 100 ps ahead of the median register arrival at SS.
# Needs the constraints read with the tree built.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set planned_offset -100e-12
set tap_reach 80.0
set candidates_tried 4

proc sram_clock_arrival {pin_name} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals core_clk slow]} {
    return ""
  }
  return [dict get $arrivals core_clk slow]
}

# MEDIAN REGISTER ARRIVAL
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  lappend arrivals [dict get $corners slow]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$median + $planned_offset}]
utl::info FLW 941 [format "SRAM clock: median core_clk register arrival %.1f ps at SS, target %.1f ps" \
  [expr {$median * 1e12}] [expr {$target * 1e12}]]

# CLOCK TREE NETS
# Nets driven by a buffer of the tree, with the driver.
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    lappend taps [list $net $inst]
  }
}

foreach channel [lsort -integer [dict keys $::sram_clock_pins]] {
  set pins [dict get $::sram_clock_pins $channel]
  set x 0
  set y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer$channel"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block "sram_clock$channel"]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  foreach pin $pins {
    $pin connect $sram_net
  }
  set probe "[[[lindex $pins 0] getInst] getName]/clk"

  # Candidate taps within reach, nearest in driver arrival to the target
  # less one buffer.
  set scored {}
  foreach tap $taps {
    lassign $tap net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$distance > $tap_reach} continue
    set arrival [sram_clock_arrival "[$driver getName]/Y"]
    if {$arrival eq ""} continue
    lappend scored [list $net [expr {abs($arrival + 45e-12 - $target)}]]
  }
  if {[llength $scored] == 0} {
    utl::error FLW 942 "SRAM clock: no clock tree net within $tap_reach um of channel $channel's SRAMs"
  }

  # The best few are tried with the buffer in place.
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $scored] 0 [expr {$candidates_tried - 1}]] {
    set net [lindex $candidate 0]
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set arrival [sram_clock_arrival $probe]
    [$buffer findITerm A] disconnect
    if {$arrival eq ""} continue
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "SRAM clock: no tap of channel $channel reaches the SRAM clock pins"
  }
  lassign $best net miss arrival
  [$buffer findITerm A] connect $net
  utl::info FLW 944 [format "SRAM clock: channel %d taps %s, SRAM clock at %.1f ps, offset %.1f ps" \
    $channel [$net getName] [expr {$arrival * 1e12}] [expr {($arrival - $median) * 1e12}]]
}
estimate_parasitics -placement
