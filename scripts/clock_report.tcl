source [file join [file dirname [info script]] metrics figures.tcl]
source [file join [file dirname [info script]] metrics arrivals.tcl]

guarded CLOCK {
  # SESSION
  set level [environment DESIGN_NAME]
  if {$level ni {bsf_channel bsf_top}} { error "no clock limits for $level" }
  set session [load_corner]
  set corner [dict get $session corner]
  set database [dict get $session database]
  set spef [dict get $session spef]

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
        "([llength $pins] registers, earliest early [format %.1f $earliest] to latest late [format %.1f $latest] ps)"
      lassign [spread [concat $pins $macro_pins]] earliest latest
      at_most insertion/$level/$clock/$corner $latest ps 350 \
        "(latest late arrival of [llength $pins] registers and [llength $macro_pins] SRAM clock pins)"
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
      at_most insertion/$level/$clock/$corner $latest ps 350 "(latest late arrival at the partition clock pin)"
      continue
    }
    unmeasured skew/$level/$clock/$corner ps <=80 "no register on $clock"
  }

  # PLANNED PARTITION TREE
  if {$level eq "bsf_channel" && $corner eq "SS"} {
    if {![dict exists $registers core_clk]} { error "core_clk reaches no register" }
    lassign [spread [dict get $registers core_clk]] earliest latest
    plan window/internal_tree/core_clk/SS [format %.1f..%.1f $earliest $latest] ps 120..190 \
      [expr {$earliest >= 120 && $latest <= 190}] "(earliest early to latest late)"
  }

  if {$level eq "bsf_top"} {
    # ACROSS THE HIERARCHY
    set levels [across_hierarchy $registers $block_pins $corner]
    set top_flops [dict get $levels top_flops]
    set channel_pins [dict get $levels channel_pins]
    set partition_flops [dict get $levels partition_flops]
    set hierarchy [dict get $levels hierarchy]
    lassign [spread $hierarchy] earliest latest
    at_most skew/hierarchy/core_clk/$corner [expr {$latest - $earliest}] ps 100 \
      "(latest late less earliest early of [llength $top_flops] top and [expr {[llength $hierarchy] - [llength $top_flops]}] partition registers)"
    at_most insertion/hierarchy/core_clk/$corner $latest ps 600 "(latest late arrival, core_clk port to any flop)"
    set median [median [lmap entry $hierarchy {midpoint $entry}]]
    note [format "core_clk median register arrival %.1f ps across the hierarchy, each register at the mean of its early and late arrival" $median]

    # PLANNED ARRIVALS
    set clock_plan [read_clock_plan]
    set pin_plan [dict get $clock_plan partition $corner]
    foreach entry [lsort -index 0 $channel_pins] {
      set pin [lindex $entry 0]
      set arrival [midpoint $entry]
      plan window/partition_pin/$pin/$corner [format %.1f $arrival] ps \
        [expr {$pin_plan - 20}]..[expr {$pin_plan + 20}] \
        [expr {abs($arrival - $pin_plan) <= 20}] "(mean of early and late against $pin_plan ps, judged to 20 ps)"
    }
    if {$corner eq "SS"} {
      foreach entry [lsort -index 0 $channel_pins] {
        set pin [lindex $entry 0]
        lassign [spread [dict get $partition_flops $pin]] earliest latest
        # The partition's internal window, 120 to 190 ps, and 5 ps each side.
        set low [expr {$pin_plan + 115}]
        set high [expr {$pin_plan + 195}]
        plan window/partition_flops/[file dirname $pin]/SS [format %.1f..%.1f $earliest $latest] ps $low..$high \
          [expr {$earliest >= $low && $latest <= $high}] "(earliest early to latest late)"
      }
      lassign [spread $top_flops] earliest latest
      plan window/top_flops/SS [format %.1f..%.1f $earliest $latest] ps 300..340 \
        [expr {$earliest >= 300 && $latest <= 340}] "(earliest early to latest late)"
    } else {
      note "register windows are planned at SS only"
    }

    # SCHEDULED OFFSETS
    set planned [dict get $clock_plan sram $corner]
    set srams [lmap entry [pins_of $block_pins core_clk] {
      expr {[lindex $entry 1] eq "fakeram_256x64" ? $entry : [continue]}
    }]
    figure sram_clock_pins/$corner [llength $srams] pins ==20 [expr {[llength $srams] == 20}] \
      "(fakeram_256x64 clock pins that core_clk reaches)"
    note "offsets are the SRAM clock pin's mean of early and late arrival less that median, planned at $planned ps, judged to 20 ps of plan and 150 ps of the median"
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
