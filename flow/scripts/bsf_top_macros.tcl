set block [ord::get_db_block]
set core [$block getCoreArea]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set gap $::env(CHANNEL_GAP)
set sram_gap $::env(SRAM_GAP)
lassign $::env(KEEPOUT) keepout_west keepout_south keepout_east keepout_north

set partitions {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    bsf_channel { lappend partitions $inst }
    fakeram_256x64 { lappend srams $inst }
  }
}

proc by_name {insts} {
  set pairs [lmap inst $insts { list [$inst getName] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }]
}

# The partition whose pins a net reaches within a few cells.
proc channel_of {inst partitions} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}
  }]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set index [lsearch -exact $partitions $load]
        if {$index >= 0} { return $index }
        if {[$iterm isInputSignal]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal]} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  utl::error FLW 911 "macro placement: [$inst getName] reaches no partition"
}

# PARTITIONS
# Stacked along the east edge, channel 0 to the south. A strip east of them
# holds the link ports' buffers, which would otherwise be placed west of
# the partition and cross it twice.
set partitions [by_name $partitions]
set master [[lindex $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel 0
set partition_west [expr {$core_east - $::env(LINK_STRIP) - $width}]
foreach partition $partitions {
  set x $partition_west
  set y [expr {$core_south + $channel * ($height + $gap)}]
  place_macro -macro_name [$partition getName] -location [list $x $y] -orientation R0
  $partition setPlacementStatus FIRM
  incr channel
}

# SRAMS
# Each channel's five sit west of its partition in two columns of two and
# one of one, mirrored so that their pins face east. An SRAM belongs to the
# partition that its read data reaches.
set band {}
foreach sram $srams {
  dict lappend band [channel_of $sram $partitions] $sram
}
set sram_width [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
# The two SRAMs of a column stand apart, since the lower one's top pin
# is too close to the upper one's obstruction when they abut. The gap is
# a multiple of 2.16 um, which keeps the upper SRAM on the rows and its
# pins on the M4 tracks.
set row_gap $::env(SRAM_ROW_GAP)
dict for {channel members} $band {
  set members [by_name $members]
  set middle [expr {$core_south + $channel * ($height + $gap) + $height / 2}]
  foreach sram $members index {0 1 2 3 4} {
    set column [expr {$index / 2}]
    set x [expr {$partition_west - $sram_gap - (3 - $column) * $sram_width - (2 - $column) * $sram_gap}]
    set rows [expr {$column < 2 ? 2 : 1}]
    set bottom [expr {$middle - $rows * $sram_height / 2}]
    # A column that the keep-out corner pushes north stands 11.92 um (on
    # the M4 grid) above the keep-out, so that no plain channel is wider
    # than 12 um. It then stands less than the two SRAM grids' halos (4 um)
    # below the same column of the next band: a gap between the halos left
    # an M5 supply channel that pdngen could not repair (PDN-0179).
    if {$x < $keepout_east + 2 && $bottom < $keepout_north + 2} {
      set next [expr {$bottom + $height + $gap}]
      set column_height [expr {$rows * $sram_height + ($rows - 1) * $row_gap}]
      set bottom [expr {$keepout_north + 11.92}]
      set clearance [expr {$next - $bottom - $column_height}]
      if {$clearance < $row_gap || $clearance >= 4} {
        utl::error FLW 912 "macro placement: [$sram getName] stands $clearance um below the next band's column"
      }
    }
    set y [expr {$bottom + ($index % 2) * ($sram_height + $row_gap)}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation MY
    $sram setPlacementStatus FIRM
  }
}

# KEEP-OUT
# The corner keeps cells and wires out on every routing layer.
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $::env(KEEPOUT) {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}

# Rows start east of the keep-out, so that no tap or end cap lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $y2 || [$box xMin] >= $x2} continue
  set site [$row getSite]
  set step [$site getWidth]
  lassign [$row getOrigin] x y
  set start [expr {$x + (($x2 - $x + $step - 1) / $step) * $step}]
  set count [expr {([$box xMax] - $start) / $step}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $count $step
}
