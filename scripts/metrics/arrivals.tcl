# A sink is {pin master early late}: its early and late latency in ps from
# the clock's port, at the register's active edge.

proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set active ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# {clock {early late}} in ps from the clock edge at the source.
proc clock_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
      set key [list $clock $side]
      if {[dict exists $found $key]} {
        set time [tcl::mathfunc::$side $time [dict get $found $key]]
      }
      dict set found $key $time
    }
    $paths finish
  }
  set arrivals {}
  dict for {key time} $found {
    lassign $key clock side
    dict set arrivals $clock $side $time
  }
  return [dict map {clock times} $arrivals {
    if {[dict size $times] != 2} continue
    list [dict get $times min] [dict get $times max]
  }]
}

# {clock {early late}}: the latency of the pin from each clock's port.
proc latency {pin edge} {
  set latencies {}
  dict for {clock times} [clock_arrival $pin $edge] {
    if {![info exists ::port_arrival($clock)]} {
      set source [lindex [get_property [get_clocks $clock] sources] 0]
      set ::port_arrival($clock) [dict get [clock_arrival $source rise] $clock]
    }
    lassign $::port_arrival($clock) port_early port_late
    lassign $times early late
    dict set latencies $clock [list [expr {$early - $port_early}] [expr {$late - $port_late}]]
  }
  return $latencies
}

proc block_masters {} {
  set names {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} { lappend names [$master getName] }
    }
  }
  return $names
}

# Registers of standard cells, and the clock pins of macros, by clock.
# Clock gates are left out, since the tree goes on through them.
proc measure_sinks {} {
  sta::worst_slack_cmd max
  set blocks [block_masters]
  set registers {}
  set unclocked 0
  foreach pin [sta::all_registers -clock_pins] {
    set instance [$pin instance]
    set master [[$instance cell] name]
    if {$master in $blocks} continue
    set gate 0
    foreach other [get_pins -of_objects $instance -filter "direction == output"] {
      if {[sta::is_clock $other]} { set gate 1 }
    }
    if {$gate} continue
    set edge [active_edge $pin]
    set latencies [expr {$edge eq "" ? {} : [latency $pin $edge]}]
    if {![dict size $latencies]} {
      incr unclocked
      continue
    }
    dict for {clock times} $latencies {
      dict lappend registers $clock [list [get_full_name $pin] $master {*}$times]
    }
  }

  set macro_pins {}
  foreach master $blocks {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} continue
        dict for {clock times} [latency $pin rise] {
          dict lappend macro_pins $clock [list [get_full_name $pin] $master {*}$times]
        }
      }
    }
  }
  return [dict create registers $registers blocks $macro_pins unclocked $unclocked]
}

proc pins_of {sinks clock} {
  expr {[dict exists $sinks $clock] ? [dict get $sinks $clock] : {}}
}

# {earliest latest} of a list of sinks.
proc spread {sinks} {
  if {![llength $sinks]} { error "no sinks to measure" }
  list [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 2}]] \
    [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]
}

proc midpoint {sink} {
  expr {([lindex $sink 2] + [lindex $sink 3]) / 2.0}
}

proc median {values} {
  if {![llength $values]} { error "median of nothing" }
  set sorted [lsort -real $values]
  set middle [expr {[llength $sorted] / 2}]
  if {[llength $sorted] % 2} { return [lindex $sorted $middle] }
  expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}
}

proc write_arrivals {file data} {
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel $data
  close $channel
}

proc read_arrivals {file} {
  if {![file exists $file]} { error "partition latencies $file not found" }
  set channel [open $file]
  set data [read $channel]
  close $channel
  foreach key {level corner database parasitics registers} {
    if {[catch {dict get $data $key}]} { error "$file has no $key" }
  }
  return $data
}
