# SRAM CLOCK BUFFERS
# Each channel's five SRAM clock pins hang on one buffer beside them. Its
# input taps the clock tree net that brings the pins closest to the
# scheduled offset, 100 ps ahead of the registers that launch the SRAM
# inputs, at SS. The five pins load about 150 fF with
# their wire, which takes a BUFx24 to keep the slew low, and the buffer
# and the net take about 80 ps. Needs the constraints read with the tree
# built.
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx24_ASAP7_75t_SL]
set planned_offset -100e-12
set tap_reach 80.0
set buffer_delay 80e-12

proc sram_clock_arrival {pin_name} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals core_clk slow]} {
    return ""
  }
  return [dict get $arrivals core_clk slow]
}

# ARRIVAL AT THE REGISTERS THAT LAUNCH THE SRAM INPUTS
# The window's enable, address and write data registers sit on gated
# branches whose arrivals spread by about 100 ps, so each channel's offset
# counts from the earliest of them.
set launch_arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set name [[sta::sta_to_db_inst [$pin instance]] getName]
  if {[regexp {^g_window\\?\[(\d+)\\?\]\.u_window\.sram_(ce|we|addr|wd)_q} $name -> channel]} {
    dict lappend launch_arrivals $channel [dict get $corners slow]
  }
}

# CLOCK TREE NETS
# Nets driven by a buffer of the ungated core_clk tree, with the driver.
# The tree builder names its buffers after the net they serve.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf|delaybuf)_.*_core_clk(_regs)?$} [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL"} {
    lappend taps [list $net $inst]
  }
}

foreach channel [lsort -integer [dict keys $::sram_clock_pins]] {
  set pins [dict get $::sram_clock_pins $channel]
  if {![dict exists $launch_arrivals $channel]} {
    utl::error FLW 945 "SRAM clock: no SRAM input register in window $channel"
  }
  set earliest [tcl::mathfunc::min {*}[dict get $launch_arrivals $channel]]
  set target [expr {$earliest + $planned_offset}]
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

  # The tap within reach whose driver is nearest the target less the
  # buffer and its net.
  set best ""
  foreach tap $taps {
    lassign $tap net driver
    lassign [$driver getLocation] driver_x driver_y
    set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$distance > $tap_reach} continue
    set arrival [sram_clock_arrival "[$driver getName]/Y"]
    if {$arrival eq ""} continue
    set miss [expr {abs($arrival + $buffer_delay - $target)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $net $miss $arrival]
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "SRAM clock: no clock tree net within $tap_reach um of channel $channel's SRAMs"
  }
  lassign $best net miss arrival
  [$buffer findITerm A] connect $net
  utl::info FLW 944 [format "SRAM clock: channel %d earliest launch %.1f ps, taps %s at %.1f ps, planned SRAM clock %.1f ps" \
    $channel [expr {$earliest * 1e12}] [$net getName] [expr {$arrival * 1e12}] \
    [expr {($arrival + $buffer_delay) * 1e12}]]
}
estimate_parasitics -placement
