source [file join [file dirname [info script]] metrics figures.tcl]
source [file join [file dirname [info script]] metrics arrivals.tcl]

guarded CLOCK {
  # SESSION
  # One corner a session: with two loaded, the latencies of both mix.
  set level [environment DESIGN_NAME]
  set corner [environment METRICS_CORNER]
  if {$level ni {bsf_channel bsf_top}} { error "no clock limits for $level" }
  if {$corner ni {SS FF}} { error "corner $corner is neither SS nor FF" }
  set database [environment METRICS_DB]
  foreach file [list $database [environment SDC_FILE]] {
    if {![file exists $file]} { error "$file not found" }
  }
  if {[file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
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
  if {$spef ne "-"} {
    if {![file exists $spef]} { error "SPEF $spef not found" }
    read_spef $spef
    note "parasitics from $spef"
  } else {
    source [environment LAYER_PARASITICS_FILE]
    estimate_parasitics -placement
    note "parasitics estimated from placement (estimate_parasitics -placement, [file tail $::env(LAYER_PARASITICS_FILE)])"
  }

  # CONSTRAINTS
  # Arrivals are nominal: the OCV derates are removed once the SDC is read.
  set bsf_mode [environment METRICS_MODE func]
  set clock_tree_built 1
  read_sdc [environment SDC_FILE]
  set_propagated_clock [all_clocks]
  unset_timing_derate
  note "mode $bsf_mode, propagated clocks, no derates; latency of the active edge from the clock port"

  # SINKS
  set sinks [measure_sinks]
  set registers [dict get $sinks registers]
  set block_pins [dict get $sinks blocks]
  if {[dict get $sinks unclocked]} {
    note "[dict get $sinks unclocked] register clock pins see no clock"
  }
  set clocks [lmap clock [all_clocks] {
    expr {[get_property $clock is_virtual] ? [continue] : [get_full_name $clock]}
  }]
  if {![llength $clocks]} { error "no clock in [environment SDC_FILE]" }

  set arrivals_file [environment METRICS_ARRIVALS -]
  if {$arrivals_file ne "-"} {
    write_arrivals $arrivals_file [dict create level $level corner $corner database $database \
      parasitics [expr {$spef eq "-" ? "placement estimate" : $spef}] registers $registers]
    note "register latencies written to $arrivals_file"
  }
  if {[environment METRICS_STEP all] eq "arrivals"} {
    foreach clock $clocks {
      if {![dict exists $registers $clock]} { error "$clock reaches no register" }
    }
    finish ARRIVALS
  }

  # LEVEL SKEW AND INSERTION
  # SRAM clock pins are scheduled offsets, so they count for insertion only.
  foreach clock $clocks {
    set pins [expr {[dict exists $registers $clock] ? [dict get $registers $clock] : {}}]
    set macro_pins [lmap entry [pins_of $block_pins $clock] {
      expr {[lindex $entry 1] eq "fakeram_256x64" ? $entry : [continue]}
    }]
    if {[llength $pins]} {
      lassign [spread $pins] earliest latest
      at_most skew/$level/$clock/$corner [expr {$latest - $earliest}] ps 80 \
        "([llength $pins] registers, [format %.1f $earliest] to [format %.1f $latest] ps)"
      lassign [spread [concat $pins $macro_pins]] earliest latest
      at_most insertion/$level/$clock/$corner $latest ps 350 \
        "([llength $pins] registers, [llength $macro_pins] SRAM clock pins)"
      continue
    }
    set partitions [lmap entry [pins_of $block_pins $clock] {
      expr {[lindex $entry 1] eq "bsf_channel" ? $entry : [continue]}
    }]
    if {$level eq "bsf_top" && [llength $partitions]} {
      # A link clock ends at its partition's pin, and its registers are
      # judged in the partition's own report.
      lassign [spread $partitions] earliest latest
      note "$clock has no register at this level; its sinks are [join [lmap entry $partitions {lindex $entry 0}] {, }]"
      at_most insertion/$level/$clock/$corner $latest ps 350 "(to the partition clock pin)"
      continue
    }
    unmeasured skew/$level/$clock/$corner ps <=80 "no register on $clock"
  }

  # PLANNED PARTITION TREE
  if {$level eq "bsf_channel" && $corner eq "SS"} {
    if {![dict exists $registers core_clk]} { error "core_clk reaches no register" }
    lassign [spread [dict get $registers core_clk]] earliest latest
    plan window/internal_tree/core_clk/SS [format %.1f..%.1f $earliest $latest] ps 110..170 \
      [expr {$earliest >= 110 && $latest <= 170}]
  }

  if {$level eq "bsf_top"} {
    # ACROSS THE HIERARCHY
    # A partition flop arrives at the top's latency to the partition pin
    # plus the partition's own latency from its port, early with early and
    # late with late.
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
    lassign [spread $hierarchy] earliest latest
    at_most skew/hierarchy/core_clk/$corner [expr {$latest - $earliest}] ps 100 \
      "([llength $top_flops] top and [expr {[llength $hierarchy] - [llength $top_flops]}] partition registers)"
    at_most insertion/hierarchy/core_clk/$corner $latest ps 600 "(core_clk port to any flop)"
    set median [median [lmap entry $hierarchy {midpoint $entry}]]
    note [format "core_clk median register arrival %.1f ps across the hierarchy" $median]

    # PLANNED ARRIVALS
    if {$corner eq "SS"} {
      foreach entry [lsort -index 0 $channel_pins] {
        set pin [lindex $entry 0]
        set arrival [midpoint $entry]
        plan window/partition_pin/$pin/SS [format %.1f $arrival] ps 170..210 \
          [expr {abs($arrival - 190) <= 20}] "(190 ps, judged to 20 ps)"
        lassign [spread [dict get $partition_flops $pin]] earliest latest
        plan window/partition_flops/[file dirname $pin]/SS [format %.1f..%.1f $earliest $latest] ps 300..360 \
          [expr {$earliest >= 300 && $latest <= 360}]
      }
      lassign [spread $top_flops] earliest latest
      plan window/top_flops/SS [format %.1f..%.1f $earliest $latest] ps 290..330 \
        [expr {$earliest >= 290 && $latest <= 330}]
    } else {
      note "arrival windows are planned at SS only"
    }

    # SCHEDULED OFFSETS
    set planned [dict get {SS -100 FF -50} $corner]
    set srams [lmap entry [pins_of $block_pins core_clk] {
      expr {[lindex $entry 1] eq "fakeram_256x64" ? $entry : [continue]}
    }]
    figure sram_clock_pins/$corner [llength $srams] pins ==20 [expr {[llength $srams] == 20}] \
      "(fakeram_256x64 clock pins that core_clk reaches)"
    note "offsets are SRAM clock pin arrival less that median, planned at $planned ps, judged to 20 ps of plan and 150 ps of the median"
    puts [format "OFFSET %-44s %-6s %8s %9s %s" instance corner plan_ps measured_ps pass]
    foreach entry [lsort -index 0 $srams] {
      set instance [file dirname [lindex $entry 0]]
      set measured [expr {[midpoint $entry] - $median}]
      set passed [expr {abs($measured - $planned) <= 20 && abs($measured) <= 150}]
      puts [format "OFFSET %-44s %-6s %8d %9.1f %s" $instance $corner $planned $measured \
        [expr {$passed ? "PASS" : "FAIL"}]]
      if {!$passed} { lappend ::metric_failures offset/$instance/$corner }
    }
  }

  if {[llength $::plan_failures]} {
    puts "PLAN WINDOWS FAIL ([join $::plan_failures {, }])"
  } elseif {$::plans} {
    puts "PLAN WINDOWS PASS"
  }
}
