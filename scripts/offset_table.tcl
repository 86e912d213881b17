source [file join [file dirname [info script]] metrics figures.tcl]
source [file join [file dirname [info script]] metrics arrivals.tcl]

guarded "OFFSET ARRIVALS" {
  # SESSION
  set session [load_corner]
  set corner [dict get $session corner]
  if {[dict get $session level] ne "bsf_top"} {
    error "offsets are measured at bsf_top, not [dict get $session level]"
  }

  # DOMAIN MEDIAN
  set sinks [measure_sinks]
  set registers [dict get $sinks registers]
  set block_pins [dict get $sinks blocks]
  set levels [across_hierarchy $registers $block_pins $corner]
  set hierarchy [dict get $levels hierarchy]
  set median [median [lmap entry $hierarchy {midpoint $entry}]]
  note [format "core_clk median register arrival %.1f ps over %d registers, each at the mean of its early and late arrival" \
    $median [llength $hierarchy]]

  # SRAM AND PARTITION CLOCK PINS
  # Every instance is listed, so that a pin that core_clk misses shows as unclocked.
  set clocked {}
  foreach entry [pins_of $block_pins core_clk] {
    dict set clocked [lindex $entry 0] $entry
  }
  set lines {}
  foreach {kind master pin_name} {sram fakeram_256x64 clk partition bsf_channel core_clk} {
    set cells [get_cells -quiet -filter "ref_name == $master" *]
    note "[llength $cells] instances of $master"
    foreach cell $cells {
      set pin [get_full_name $cell]/$pin_name
      if {[dict exists $clocked $pin]} {
        lassign [dict get $clocked $pin] name master early late
        lappend lines [format "%s %s %s %.3f %.3f" $kind $name $master $early $late]
      } else {
        lappend lines "unclocked $pin $master"
      }
    }
  }

  # TOP REGISTERS
  # With their output nets, since a listed offset register may go by either name.
  set output_nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set nets [lmap output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      # An open output, as on a spare flop, gives NULL rather than nothing.
      set net [get_nets -quiet -of_objects $output]
      expr {$net eq "" || $net eq "NULL" ? [continue] : [get_full_name $net]}
    }]
    dict set output_nets [get_full_name $pin] [join $nets ,]
  }
  foreach entry [dict get $levels top_flops] {
    lassign $entry name master early late
    lappend lines [format "register %s %s %.3f %.3f %s" $name $master $early $late [dict get $output_nets $name]]
  }

  # RECORD
  set file [environment OFFSET_ARRIVALS]
  file mkdir [file dirname $file]
  set record [open $file w]
  puts $record "corner $corner"
  puts $record "database [dict get $session database]"
  puts $record "parasitics [dict get $session spef]"
  puts $record "channel_database [dict get $levels channel_database]"
  puts $record "channel_parasitics [dict get $levels channel_parasitics]"
  puts $record [format "median %.3f %d" $median [llength $hierarchy]]
  puts $record [join $lines \n]
  puts $record end
  close $record
  note "sinks written to $file"
}
