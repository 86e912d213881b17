# CLOCK LEVELS
# The core_clk tree of one level, stage by stage, at one corner: every
# register and block clock pin is traced up to the clock port, each cell on
# the way is named by its stage (trunk, split, half, tap, feed, root, spine,
# rib, gate, gate copy, gate buffer, branch, delay, leaf, SRAM leaf,
# inferred gate),
# and the sinks are grouped by the sequence of stages above them. For each
# group the line gives the number of sinks and the earliest and latest
# late arrival of each stage, nominal (no derates), from the clock port.
# The budget of the specification's clocking section takes its stage
# delays from these lines. The SINKS lines give each kind of sink at its
# early, late and mean arrival.
#
# Every figure of a GROUP line is a late arrival (max analysis), so that a
# stage less the stage above it is that stage's delay. The early arrival
# (min analysis) comes sooner although no derate is set, because the ASAP7
# Liberty gives each input pin a capacitance range and the min analysis
# loads every net with its low end (10 to 15 ps sooner at the top's
# registers at SS in release 1.2). make metrics-top reads windows from the
# earliest early to the latest late arrival, and it and the offset table
# judge pins and offsets at the mean of the two, so compare their figures
# with the SINKS lines only.
source [file join [file dirname [info script]] metrics figures.tcl]
source [file join [file dirname [info script]] metrics arrivals.tcl]

proc stage_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_gate_clone_* $name]} { return "gate_copy" }
  if {[string match ICG* $master]} {
    return [expr {[string match *u_icg $name] ? "gate" : "inferred_gate"}]
  }
  foreach {pattern stage} {
    clock_trunk_root_* trunk_root clock_trunk_half_* half clock_trunk_tap_* tap
    clock_trunk_* trunk clock_band_feed_* feed clock_band_root_* band_root
    clock_root_* root clock_spine_* spine clock_rib_* rib clock_gate_buffer_* gate_buffer
    clock_branch_* branch clock_delay_* delay clock_leaf_* leaf clock_sram_leaf_* sram_leaf
    clock_sram_pad_* sram_pad
    clock_partition_pin_* pin_buffer clock_sram_* sram_buffer
  } {
    if {[string match $pattern $name]} { return $stage }
  }
  return "other"
}

proc output_arrival {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set name [$inst getName]
  set found [get_pins -quiet $name/$pin]
  if {![llength $found]} { set found [get_pins -quiet [string map {[ \\[ ] \\]} $name]/$pin] }
  if {![llength $found]} { error "no pin $name/$pin in the timing graph" }
  get_property $found arrival_max_rise
}

# The cells above a clock pin, from the port down, as {stage arrival}.
proc chain_above {iterm} {
  set chain {}
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![info exists ::arrival_cache($cell)]} {
      set ::arrival_cache($cell) [list [stage_of $cell] [output_arrival $cell]]
    }
    lappend chain $::arrival_cache($cell)
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
    if {$iterm eq "NULL"} break
  }
  lreverse $chain
}

guarded LEVELS {
  load_corner
  set block [ord::get_db_block]
  set sinks [measure_sinks]
  set groups {}
  set count 0
  set traced {}
  set sink_times {}
  foreach kind {registers blocks} {
    foreach sink [pins_of [dict get $sinks $kind] core_clk] {
      lassign $sink name master early late
      # The database keeps the bus brackets of a flattened name escaped.
      set inst [$block findInst [file dirname $name]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
      }
      if {$inst eq "NULL"} { error "no instance for $name" }
      set iterm [$inst findITerm [file tail $name]]
      if {$iterm eq "NULL"} { error "no pin $name" }
      set chain [chain_above $iterm]
      # Delay chains of any length count as one stage of the balance.
      set stages {}
      set times {}
      foreach entry $chain {
        lassign $entry stage time
        if {$stage eq "delay" && [lindex $stages end] eq "delay"} {
          lset times end $time
          continue
        }
        lappend stages $stage
        lappend times $time
      }
      if {"other" in $stages} { error "$name has a clock cell of no known stage: $stages" }
      set sink_stage [expr {$kind eq "blocks" ? $master : "register"}]
      dict lappend sink_times $sink_stage [list $early $late [expr {($early + $late) / 2.0}]]
      lappend stages $sink_stage
      lappend times $late
      set key [join $stages " > "]
      if {![dict exists $groups $key]} {
        dict set groups $key [lmap time $times { list $time $time }]
        dict set counts $key 0
      }
      set ranges [dict get $groups $key]
      set updated {}
      foreach range $ranges time $times {
        lappend updated [list [expr {min([lindex $range 0], $time)}] [expr {max([lindex $range 1], $time)}]]
      }
      dict set groups $key $updated
      dict incr counts $key
      incr count
    }
  }
  if {!$count} { error "no core_clk sinks traced" }

  # STAGES BY GROUP
  note "GROUP lines give the late arrival (max analysis) of each stage, earliest..latest over the group, in ps from the core_clk port"
  dict for {key ranges} $groups {
    set parts {}
    foreach stage [split [string map {" > " \x01} $key] \x01] range $ranges {
      lassign $range low high
      lappend parts [expr {abs($high - $low) < 0.05 ? [format "%s %.1f" $stage $low] : [format "%s %.1f..%.1f" $stage $low $high]}]
    }
    puts [format "GROUP %5d late : %s" [dict get $counts $key] [join $parts " > "]]
  }

  # SINKS BY KIND
  note "SINKS lines give the early (min analysis) and late (max analysis) arrival and their mean, earliest..latest over the sinks, in ps from the core_clk port"
  dict for {stage times} $sink_times {
    set parts [lmap analysis {early late mean} column {0 1 2} {
      set values [lmap time $times {lindex $time $column}]
      format "%s %.1f..%.1f" $analysis [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }]
    puts [format "SINKS %-14s %5d : %s" $stage [llength $times] [join $parts ", "]]
  }
  note "$count core_clk sinks in [dict size $groups] groups"
}
