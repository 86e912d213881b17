# FAR CLOCK SINKS
# The tree builder can give a leaf buffer a few sinks far from the rest of
# its cluster: at the top, window registers in the channels between SRAM
# columns hung 140 um from their leaf buffer, and their clock pins missed
# the slew limit once routed. Each sink farther than CLOCK_SINK_REACH from
# its leaf buffer moves to the nearest leaf buffer of the same tree (same
# net name after the leaf number), whose arrival is within the tree's skew.
# Only registers move. A small tree, such as the 40 registers behind the
# position's hold gate, has no leaf nets, and its registers hang on the
# deepest level's buffers (clknet_2_1_0_u_position.hold_clk), which the
# same rule then treats as its leaves: one of those took six registers
# 73 um away, 100 ps of slew at TT on the routed top (record 045).
#
# The tree builder also puts the leaf buffers of such small trees on its
# H-tree points, not among their sinks: the position's four hold gate
# leaves stood 29 to 45 um from the centroid of their registers, and one
# of them drove 19 registers through 44 um of M3 and 23 um of M2, 62.8 ps
# of slew at TT on the routed top (record 047). After the sinks have
# moved, each leaf buffer farther than CLOCK_LEAF_PULL from the centroid
# of its sinks moves onto that centroid; the detailed placement that
# follows in the tree stage gives it a legal site.
set block [ord::get_db_block]
set reach [expr {round($::env(CLOCK_SINK_REACH) * [$block getDbUnitsPerMicron])}]

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Leaf nets by tree, each with its driver's place.
set trees {}
set levels {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^clknet_leaf_\d+_(.+)$} $name -> tree]} {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    dict lappend trees $tree [list $net [inst_center $driver]]
  } elseif {[regexp {^clknet_(\d+)_(?:\d+_)*(.+)$} $name -> level tree]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![drives_registers $net]} continue
    dict lappend levels $tree [list $level $net [inst_center $driver]]
  }
}

# Trees without leaf nets: the deepest level's nets that drive registers.
dict for {tree nets} $levels {
  if {[dict exists $trees $tree]} continue
  set deepest [lindex [lsort -integer -decreasing -index 0 $nets] 0 0]
  foreach entry $nets {
    lassign $entry level net place
    if {$level == $deepest} { dict lappend trees $tree [list $net $place] }
  }
}

set moved 0
dict for {tree leaves} $trees {
  foreach leaf $leaves {
    lassign $leaf net place
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      # Partitions and clock gates are the macro tree's sinks, balanced
      # with what lies behind them: they stay.
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
      set sink [inst_center [$iterm getInst]]
      set here [distance $sink $place]
      if {$here <= $reach} continue
      set best ""
      set best_distance $here
      foreach other $leaves {
        set there [distance $sink [lindex $other 1]]
        if {$there < $best_distance} {
          set best [lindex $other 0]
          set best_distance $there
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      incr moved
      utl::info FLW 961 "clock sink [[$iterm getInst] getName] moved from [$net getName] ([expr {$here / 1000.0}] um) to [$best getName] ([expr {$best_distance / 1000.0}] um)"
    }
  }
}
utl::info FLW 962 "clock tree: $moved sinks moved to a nearer leaf buffer"

if {[info exists ::env(CLOCK_LEAF_PULL)]} {
  set pull [expr {round($::env(CLOCK_LEAF_PULL) * [$block getDbUnitsPerMicron])}]
  set pulled 0
  dict for {tree leaves} $trees {
    foreach leaf $leaves {
      set net [lindex $leaf 0]
      set driver [net_driver $net]
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [inst_center [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      if {$count == 0 || [$driver getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set centroid [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      set place [inst_center $driver]
      set off [distance $place $centroid]
      if {$off <= $pull} continue
      set box [$driver getBBox]
      $driver setLocation [expr {[lindex $centroid 0] - ([$box xMax] - [$box xMin]) / 2}] \
        [expr {[lindex $centroid 1] - ([$box yMax] - [$box yMin]) / 2}]
      incr pulled
      utl::info FLW 963 "clock tree: [$driver getName] moved [expr {$off / double([$block getDbUnitsPerMicron])}] um onto the centroid of the $count sinks of [$net getName]"
    }
  }
  utl::info FLW 964 "clock tree: $pulled leaf buffers moved onto their sinks"
}
