set level $::env(DESIGN_NAME)
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_OUT)

proc fail {message} {
  puts "VIEWS ERROR $::level $::step $message"
  exit 1
}

# LIBRARIES
# One corner a session, as in the sign-off, so that a port delay counts
# from the register nearest the mean clock arrival at that corner. The
# kit's clock gates give the falling arc from CLK a condition that is true
# while the gate is open, and OpenSTA then drops the arc without a
# condition, so no rising edge passes in shift. As in the sign-off, a copy
# without that condition is read instead.
proc read_libraries {} {
  set corrected $::env(OBJECTS_DIR)/liberty
  file mkdir $corrected
  set kit [dict get {SS WC TT TC FF BC} $::corner]
  set libraries $::env(${kit}_NLDM_LIB_FILES)
  if {$::level eq "bsf_top"} {
    lappend libraries $::env(VIEWS_SRAM_LIB) $::env(VIEWS_ABSTRACT)/bsf_channel_$::corner.lib
  }
  foreach library $libraries {
    if {[string match *_SEQ_* [file tail $library]]} {
      set stream [open $library]
      set text [read $stream]
      close $stream
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set library $corrected/[file tail $library]
      set stream [open $library w]
      puts -nonewline $stream $text
      close $stream
    }
    read_liberty $library
  }
}

# One extraction stands for all three corners. A net that the SPEF names
# but the design lacks fails the step.
proc read_parasitics {} {
  sta::redirect_string_begin
  set status [catch {read_spef $::out/$::level.spef} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail "spef: $message"
  }
  set unmatched [regexp -all -inline -line {^(?:Warning|\[WARNING).*not (?:found|connected).*$} $log]
  if {[llength $unmatched]} {
    fail "spef: [llength $unmatched] warnings, first: [lindex $unmatched 0]"
  }
}

# Worst and total negative slack at the session's corner, and the number
# of constrained endpoints and ports with the sum of their slacks. A port
# delay that leaves no endpoint worst shows only at its port. Sums are
# taken in sorted order, which the order of the objects cannot change.
proc slack_figures {} {
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    lappend figures "$::corner $check worst [format %.3f $worst] total [format %.3f $total]"
  }
  set ports [concat [all_inputs] [all_outputs]]
  foreach {name objects} [list endpoints [sta::endpoints] ports $ports] {
    foreach {check side} {setup max hold min} {
      set slacks {}
      foreach object $objects {
        set slack [get_property $object slack_$side]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
          lappend slacks $slack
        }
      }
      set sum [tcl::mathop::+ 0.0 {*}[lsort -real $slacks]]
      lappend figures "$::corner $check $name [llength $slacks] sum [format %.3f $sum]"
    }
  }
  return $figures
}

suppress_msg 1212

# LAYOUT
# Netlists, the top's abstract and parasitics, from the routed database.
if {$step eq "layout"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    fail "the database holds [$block getName]"
  }

  # Fill, decap and tap cells have no signal pin. Tie cells have one, so
  # they stay in the logic netlist.
  set used {}
  foreach instance [$block getInsts] {
    dict incr used [[$instance getMaster] getName]
  }
  set physical {}
  dict for {name count} $used {
    set signals 0
    foreach terminal [[[ord::get_db] findMaster $name] getMTerms] {
      incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $out/${level}_logic.v
  write_verilog -include_pwr_gnd $out/${level}_physical.v

  if {$level eq "bsf_top"} {
    write_abstract_lef -bloat_occupied_layers $out/bsf_top.lef
  }

  # The kit gives one set of extraction rules.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$level.spef
}

# CONSTRAINTS
# The project's constraints in one mode at one corner, read after the
# clock tree as in the sign-off, and written out with every port delay and
# exception resolved.
if {$step eq "constraints"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  read_libraries
  read_db $::env(VIEWS_DB)
  read_parasitics
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_DIR)/constraints/$level.$mode.sdc
  write_sdc -no_timestamp $out/${level}_${mode}_$corner.sdc

  set stream [open $::env(OBJECTS_DIR)/slack_${mode}_$corner.txt w]
  puts $stream [join [slack_figures] \n]
  close $stream
}

# READ BACK
# OpenSTA alone, on the logic netlist, the SPEF and the written SDC at its
# own corner, must read every line without a warning and give the same
# slack figures.
if {$step eq "check"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set sdc ${level}_${mode}_$corner.sdc
  read_libraries
  read_verilog $out/${level}_logic.v
  link_design $level
  read_parasitics

  sta::redirect_string_begin
  set status [catch {read_sdc $out/$sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$status} {
    fail "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|\[WARNING).*$} $log]
  if {[llength $warnings]} {
    fail "$sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }

  set stream [open $::env(OBJECTS_DIR)/slack_${mode}_$corner.txt]
  set expected [split [string trim [read $stream]] \n]
  close $stream
  set figures [slack_figures]
  foreach line $figures {
    puts "VIEWS $level $mode $line"
  }
  if {$figures ne $expected} {
    foreach want $expected got $figures {
      if {$want ne $got} {
        fail "$sdc gives $got, the project's constraints $want"
      }
    }
  }
}
