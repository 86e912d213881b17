source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The stock clock estimate is 51 ohm/um. The estimate applies to clock nets
# that drive no register, which route on the clock layers of
# pre_global_route.tcl. Where those nets carry a rule of several times the
# width, CLOCK_WIRE_WIDTH divides the layer's resistance by it, since the
# estimate reads the width of a rule's first layer only.
set clock_layer [expr {[info exists ::env(CLOCK_WIRE_LAYER)] ? $::env(CLOCK_WIRE_LAYER) : "M5"}]
set clock_width [expr {[info exists ::env(CLOCK_WIRE_WIDTH)] ? $::env(CLOCK_WIRE_WIDTH) : 1}]
if {$clock_width == 1} {
  set_wire_rc -clock -layer $clock_layer
} else {
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set rc_text [read $rc_file]
  close $rc_file
  if {![regexp "set_layer_rc -layer $clock_layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> r c]} {
    error "no layer RC for $clock_layer in $::env(PLATFORM_DIR)/setRC.tcl"
  }
  set_wire_rc -clock -resistance [expr {$r / $clock_width}] -capacitance $c
}
