# SPARE CELLS
# Spares stay where detailed placement legalized them, through the tree,
# repair and routing (flow/scripts/spares.tcl).
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 986 "spares: $held spare and tie cells held FIRM"

# SMALL GATED CLOCKS
# An inferred clock gate drives its few registers itself. A tree of its
# own would add two buffer levels to every gated register, and delay
# buffers to every other register to match them.
set small_gated {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] - 1 <= $::env(CTS_DIRECT_GATE_LOADS)} {
    lappend small_gated [$net getName]
  }
}
set_cts_config -skip_nets $small_gated
utl::info FLW 951 "clock tree: [llength $small_gated] gated clocks driven by their gate alone"

if {[info exists ::env(PRE_CTS_LEVEL_TCL)]} {
  source $::env(PRE_CTS_LEVEL_TCL)
}
