# Spreads the named ports evenly along one die edge, in the order given,
# from one coordinate to another in microns (west and east edges count
# from the south, south and north edges from the west).
proc place_edge {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set step [expr {double($to - $from) / max([llength $names], 1)}]
  set along [expr {$from + 0.5 * $step}]
  foreach name $names {
    switch $edge {
      west  { set layer M4; set location [list 0 $along]; set size {0.4 0.024} }
      east  { set layer M4; set location [list $width $along]; set size {0.4 0.024} }
      south { set layer M5; set location [list $along 0]; set size {0.024 0.4} }
      north { set layer M5; set location [list $along $height]; set size {0.024 0.4} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

# Port names of a bus, most significant bit first.
proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary -decreasing $names]
}

proc die_height {} {
  return [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
}
