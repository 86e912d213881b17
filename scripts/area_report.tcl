source [file join [file dirname [info script]] metrics figures.tcl]

guarded AREA {
  # LIMITS
  set level [environment DESIGN_NAME]
  set limits {
    bsf_channel {utilization 52 hold 8 slvt 35}
    bsf_top {utilization 53 hold 10 slvt 35}
  }
  if {![dict exists $limits $level]} { error "no area limits for $level" }
  set limit [dict get $limits $level]

  set database [environment METRICS_DB]
  if {![file exists $database]} { error "database $database not found" }
  read_db $database
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  note "level $level, database $database"

  # CELL CLASSES
  # Fill and decap are CORE SPACER in the ASAP7 LEF; the flow's list is
  # matched as well, in case a filler of another class is added.
  set fillers [split [environment FILL_CELLS "-"]]
  set cell_area 0.0
  set macro_area 0.0
  set hold_area 0.0
  set holds 0
  set hold_masters {}
  set counted 0
  set slvt 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER" || $name in $fillers} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(hold[0-9]+|eco_hold)} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr holds
      dict incr hold_masters $name
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      incr taps
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
  if {$counted == 0} { error "no standard cells in $database" }

  # UTILIZATION
  set core [expr {double([[$block getCoreArea] area]) / $micron / $micron}]
  if {$core <= 0} { error "core area of $database is empty" }
  note [format "core %.1f um2, standard cells %.1f um2 (taps in, fill and decap out), macros %.1f um2" \
    $core $cell_area $macro_area]
  # An outline more than half a point roomier than the target fails as a
  # fuller one does, since the outline is sized to the target.
  set target [dict get $limit utilization]
  within utilization_$level [expr {100.0 * ($cell_area + $macro_area) / $core}] % \
    [expr {$target - 0.5}] [expr {$target + 0.5}] "(standard cells with taps, without fill and decap, plus macros)"

  # HOLD BUFFERS
  # repair_timing -hold names its buffers hold<N>; ECO hold cells are eco_hold*.
  set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $hold_masters] 0 11]
  note [format "hold buffers %d, %.2f um2, %d masters: %s" $holds $hold_area [dict size $hold_masters] \
    [expr {$holds ? $common : "none"}]]
  below hold_share_$level [expr {100.0 * $hold_area / $cell_area}] % [dict get $limit hold] \
    "(hold<N> and eco_hold* over standard-cell area with taps)"

  # SLVT
  # SLVT standard cells over all standard cells, by count, without fill, decap and tap cells
  note "standard cells without fill, decap and taps: $counted ($taps taps), SLVT $slvt"
  at_most slvt_share_$level [expr {100.0 * $slvt / $counted}] % [dict get $limit slvt] \
    "(cells with masters *_ASAP7_75t_SL)"
}
