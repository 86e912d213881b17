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

# SESSION
# Loads METRICS_DB at METRICS_CORNER with its parasitics and the SDC, and
# returns {level corner database spef}. One corner a session: with two
# loaded, the latencies of both mix.
proc load_corner {} {
  set level [environment DESIGN_NAME]
  set corner [environment METRICS_CORNER]
  if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
  set database [environment METRICS_DB]
  foreach file [list $database [environment SDC_FILE]] {
    if {![file exists $file]} { error "$file not found" }
  }
  if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
    uplevel #0 [list source $::env(PLATFORM_DIR)/liberty_suppressions.tcl]
  }
  set libraries [environment [dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $corner]]
  foreach library $libraries {
    if {![file exists $library]} { error "Liberty $library not found" }
    read_liberty $library
  }
  read_db $database
  note "level $level, corner $corner, database $database"
  note "Liberty: [join [lmap library $libraries {file tail $library}] { }]"
  if {[lsearch -glob $libraries *fakeram*] >= 0} {
    note "the SRAM Liberty is typical only, so SRAM clock pin figures are estimates"
  }

  # PARASITICS
  set spef [environment METRICS_SPEF -]
  if {$spef eq "grt"} {
    # The database's own global routes, for a tree judged before detailed
    # routing.
    uplevel #0 [list source [environment LAYER_PARASITICS_FILE]]
    estimate_parasitics -global_routing
    note "parasitics estimated from the global routes in the database"
  } elseif {$spef ne "-"} {
    if {![file exists $spef]} { error "SPEF $spef not found" }
    read_spef $spef
    note "parasitics from $spef"
  } else {
    uplevel #0 [list source [environment LAYER_PARASITICS_FILE]]
    estimate_parasitics -placement
    note "parasitics estimated from placement (estimate_parasitics -placement, [file tail $::env(LAYER_PARASITICS_FILE)])"
  }

  # CONSTRAINTS
  # Arrivals are nominal: the OCV derates are removed once the SDC is read.
  # The SDC reads both variables from the global scope.
  set ::bsf_mode [environment METRICS_MODE func]
  set ::clock_tree_built 1
  read_sdc [environment SDC_FILE]
  set_propagated_clock [all_clocks]
  unset_timing_derate
  note "mode $::bsf_mode, propagated clocks, no derates; latency of the active edge from the clock port"
  return [dict create level $level corner $corner database $database spef $spef]
}

# core_clk registers of the top and of every partition, as a dict of
# top_flops, channel_pins, partition_flops, hierarchy, channel_database and
# channel_parasitics. A partition flop arrives at the top's latency to the
# partition pin plus the partition's own latency from its port
# (METRICS_CHANNEL_ARRIVALS, the same corner), early with early and late
# with late.
proc across_hierarchy {registers block_pins corner} {
  set channel_file [environment METRICS_CHANNEL_ARRIVALS]
  set channel [read_arrivals $channel_file]
  if {[dict get $channel level] ne "bsf_channel" || [dict get $channel corner] ne $corner} {
    error "$channel_file holds [dict get $channel level] at [dict get $channel corner], not bsf_channel at $corner"
  }
  if {![dict exists $channel registers core_clk]} { error "$channel_file has no core_clk register" }
  set internal [dict get $channel registers core_clk]
  note "partition latencies from [dict get $channel database] at $corner ([llength $internal] core_clk registers, parasitics [dict get $channel parasitics])"

  if {![dict exists $registers core_clk]} { error "core_clk reaches no top register" }
  set top_flops [dict get $registers core_clk]
  set channel_pins [lmap entry [pins_of $block_pins core_clk] {
    expr {[lindex $entry 1] eq "bsf_channel" ? $entry : [continue]}
  }]
  if {[llength $channel_pins] != 4} { error "core_clk reaches [llength $channel_pins] partition pins, not 4" }
  set hierarchy $top_flops
  set partition_flops {}
  foreach entry $channel_pins {
    lassign $entry pin master pin_early pin_late
    set flops [lmap flop $internal {
      lassign $flop name master early late
      list $pin/$name $master [expr {$pin_early + $early}] [expr {$pin_late + $late}]
    }]
    dict set partition_flops $pin $flops
    lappend hierarchy {*}$flops
  }
  return [dict create top_flops $top_flops channel_pins $channel_pins \
    partition_flops $partition_flops hierarchy $hierarchy \
    channel_database [dict get $channel database] channel_parasitics [dict get $channel parasitics]]
}
