source [file join [file dirname [info script]] metrics figures.tcl]
source [file join [file dirname [info script]] metrics arrivals.tcl]

proc pin_arrival {inst pin} {
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  get_property [get_pins $name/$pin] arrival_max_rise
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return $other }
  }
  return ""
}

guarded STUDY {
  load_corner
  set block [ord::get_db_block]

  # DESIGNED TREE CELLS
  # Delay and leaf buffers are left out, and branches are counted only.
  set cells {}
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_* $name] || [regexp {^clock_(delay|leaf)_} $name]} continue
    # A copy of a module gate is a clock cell whose output is GCLK.
    set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
    set arrival [pin_arrival $inst $output]
    if {[string match clock_branch_* $name]} {
      lappend branches $arrival
      continue
    }
    set fanout [expr {[llength [[[$inst findITerm $output] getNet] getITerms]] - 1}]
    lassign [$inst getLocation] x y
    lappend cells [list $arrival $name [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $fanout]
  }
  foreach cell [lsort -real -index 0 $cells] {
    puts [format "CELL %7.1f %-28s %-22s %7.1f %7.1f %3d" {*}$cell]
  }
  if {[llength $branches]} {
    set branches [lsort -real $branches]
    puts [format "BRANCH outputs %d min %.1f max %.1f" [llength $branches] [lindex $branches 0] [lindex $branches end]]
  }

  # REGISTERS AND BLOCK PINS
  set sinks [measure_sinks]
  dict for {clock pins} [dict get $sinks registers] {
    set lates [lsort -real [lmap pin $pins {lindex $pin 3}]]
    puts [format "REG %s %d min %.1f median %.1f max %.1f" $clock [llength $lates] \
      [lindex $lates 0] [lindex $lates [expr {[llength $lates] / 2}]] [lindex $lates end]]
  }
  dict for {clock pins} [dict get $sinks blocks] {
    foreach pin $pins { puts [format "BLOCK %s %s %.1f" $clock [lindex $pin 0] [lindex $pin 3]] }
  }

  # LATEST CLOCK PATHS
  # The latest core_clk registers, one for each distinct path above its leaf.
  set paths {}
  foreach register [lsort -real -decreasing -index 3 [dict get [dict get $sinks registers] core_clk]] {
    set inst [$block findInst [file dirname [lindex $register 0]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm CLK]
    set chain {}
    while {[set driver [driver_of $iterm]] ne ""} {
      set cell [$driver getInst]
      lappend chain [format "%s(%s)%.0f" [$cell getName] [[$cell getMaster] getName] \
        [pin_arrival $cell [[$driver getMTerm] getName]]]
      set iterm [$cell findITerm A]
      if {$iterm eq "NULL"} { set iterm [$cell findITerm CLK] }
      if {$iterm eq "NULL"} break
    }
    set above [lrange $chain 1 end]
    if {[dict exists $paths $above]} continue
    dict set paths $above 1
    puts [format "LATE %.1f %s : %s" [lindex $register 3] [lindex $register 0] [join [lreverse $chain] " > "]]
    if {[dict size $paths] >= 12} break
  }
}
