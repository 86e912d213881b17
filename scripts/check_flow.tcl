set failures 0
proc verdict {name passed detail} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
  if {!$passed} { incr failures }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC is watched while it is read.
set unmatched {}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
verdict "constraints match" [expr {[llength $unmatched] == 0}] \
  [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] "; "] : "every query finds objects"}]

# UNCONSTRAINED ENDPOINTS
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set text [sta::redirect_string_end]
set endpoints [regexp -inline -all -line {^  \S+$} $text]
verdict "constrained endpoints" [expr {[llength $endpoints] == 0}] \
  [expr {[llength $endpoints] ? "[llength $endpoints]: [string trim [join [lrange $endpoints 0 4]]]" : "none unconstrained"}]

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}
}]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$macro getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name leaves the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach other $macros {
    set that [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$that xMax] && [$that xMin] < [$box xMax] &&
        [$box yMin] < [$that yMax] && [$that yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict "macros" [expr {[llength $illegal] == 0}] \
  [expr {[llength $illegal] ? [join [lrange $illegal 0 4] "; "] : "[llength $macros] placed, fixed, inside and apart"}]

# SUPPLIES
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {[llength $open] == 0}] \
  [expr {[llength $open] ? "[llength $open] open: [lrange $open 0 4]" : "every supply pin on a net"}]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set pins [expr {$supply eq "NULL" ? 0 : [llength [$supply getBTerms]]}]
  set wires [expr {$supply eq "NULL" ? 0 : [llength [$supply getSWires]]}]
  verdict "grid $net" [expr {$pins > 0 && $wires > 0}] "$pins block pins, $wires special wirings"
}

puts "FLOW CHECK [expr {$failures ? "FAIL" : "PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
