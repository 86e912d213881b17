# SPARE CELLS
# Clusters of spare cells for later metal-only changes, made once global
# placement has placed the level's registers (specification,
# Implementation, Spare cells). SPARE_CLUSTERS sites are picked among the
# registers by farthest-first traversal: the first is the register nearest
# the registers' centroid, each next one the register farthest (Manhattan)
# from every site picked so far, which keeps the distance from any register
# to its nearest cluster small. Each cluster takes the cells of
# SPARE_MIX at its site, and detailed placement legalizes them there.
#
# Every spare input is tied: to one of the cluster's two TIELO cells, and
# the asynchronous flop's SETN to its TIEHI. Outputs stay open. The scan
# flops take SE from the level's scan-enable net, and the scan stitch puts
# them in the chains like every other SDFH. The flops' clock pins join
# core_clk, so the designed tree counts them as sinks. Spare gates, tie
# cells and tie nets are don't-touch, so repair neither sizes, buffers nor
# removes them; the flops stay free, since the tree builder refuses a
# don't-touch sink. pre_cts.tcl makes every spare FIRM once legalized.
proc spare_setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set spare_block [ord::get_db_block]
set spare_units [$spare_block getDbUnitsPerMicron]
set spare_count [spare_setting SPARE_CLUSTERS 0]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 980 "spares: no cell $name" }
  return $master
}

if {$spare_count > 0} {
  # The mix of one cluster: a tag, the cell and how many.
  set spare_mix {
    sdfh SDFHx1_ASAP7_75t_L 2
    dffasr DFFASRHQNx1_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2 NOR2x1_ASAP7_75t_L 2
    and2 AND2x2_ASAP7_75t_L 1
    or2 OR2x2_ASAP7_75t_L 1
    inv INVx2_ASAP7_75t_L 2
    invx4 INVx4_ASAP7_75t_L 1
    buf BUFx4f_ASAP7_75t_L 1
    ao22 AO22x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    xnor2 XNOR2x2_ASAP7_75t_L 1
  }
  set tie_lo_master [spare_master TIELOx1_ASAP7_75t_L]
  set tie_hi_master [spare_master TIEHIx1_ASAP7_75t_L]

  # REGISTERS AND SCAN ENABLE
  # Sites keep SPARE_PIN_CLEARANCE um from every macro's signal pins, so
  # that no cluster stands on an SRAM's pin access; the registers there
  # still count for the distance. Each edge's pins make one zone.
  set clearance [expr {round([spare_setting SPARE_PIN_CLEARANCE 0] * $spare_units)}]
  set zones {}
  foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
        [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
      set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
      if {[dict exists $edges $edge]} {
        lassign [dict get $edges $edge] x1 y1 x2 y2
        dict set edges $edge [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] \
          [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
      } else {
        dict set edges $edge [list $x $y $x $y]
      }
    }
    dict for {edge zone} $edges {
      lassign $zone x1 y1 x2 y2
      lappend zones [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
        [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
    }
  }
  set registers {}
  set candidates {}
  set scan_enables {}
  foreach inst [$spare_block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $name]} continue
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend registers $point
    lassign $point x y
    set near 0
    foreach zone $zones {
      lassign $zone x1 y1 x2 y2
      if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
        set near 1
        break
      }
    }
    if {!$near} { lappend candidates $point }
    if {[string match SDFH* $name]} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL"} { dict incr scan_enables [$net getName] }
    }
  }
  if {[llength $candidates] < $spare_count} {
    utl::error FLW 981 "spares: [llength $candidates] candidate registers for $spare_count clusters"
  }
  set scan_enable_name ""
  set most 0
  dict for {name uses} $scan_enables {
    if {$uses > $most} { set most $uses; set scan_enable_name $name }
  }
  if {$scan_enable_name eq ""} { utl::error FLW 982 "spares: no scan-enable net on any SDFH" }
  set scan_enable [$spare_block findNet $scan_enable_name]
  set clock_port [$spare_block findBTerm core_clk]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    utl::error FLW 983 "spares: no core_clk net"
  }
  set clock_net [$clock_port getNet]

  # SITES, FARTHEST FIRST
  # Each next site is the candidate nearest the register farthest from
  # every site so far.
  set sum_x 0
  set sum_y 0
  foreach point $registers {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set far_point [list [expr {$sum_x / double([llength $registers])}] \
    [expr {$sum_y / double([llength $registers])}]]
  set sites {}
  set distances {}
  while {[llength $sites] < $spare_count} {
    lassign $far_point fx fy
    set best_distance 1e18
    foreach point $candidates {
      lassign $point x y
      set d [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$d < $best_distance} { set best_distance $d; set site $point }
    }
    lappend sites $site
    lassign $site sx sy
    if {[llength $distances] == 0} {
      set distances [lmap point $registers {
        lassign $point x y
        expr {abs($x - $sx) + abs($y - $sy)}
      }]
    } else {
      set distances [lmap point $registers d $distances {
        lassign $point x y
        expr {min($d, abs($x - $sx) + abs($y - $sy))}
      }]
    }
    set far -1
    foreach point $registers d $distances {
      if {$d > $far} { set far $d; set far_point $point }
    }
  }
  utl::info FLW 984 [format "spares: %d clusters, every register within %.1f um of one at global placement" \
    $spare_count [expr {$far / double($spare_units)}]]

  # CLUSTERS
  set made 0
  set cluster 0
  set untouched {}
  foreach site $sites {
    lassign $site sx sy
    set prefix [format "spare_%02d" $cluster]
    set ties {}
    foreach {kind master} [list lo_0 $tie_lo_master lo_1 $tie_lo_master hi $tie_hi_master] {
      set tie [odb::dbInst_create $spare_block $master "${prefix}_tie_$kind"]
      set net [odb::dbNet_create $spare_block "${prefix}_tie_${kind}_net"]
      [$tie findITerm [expr {$kind eq "hi" ? "H" : "L"}]] connect $net
      $tie setLocation $sx $sy
      $tie setPlacementStatus PLACED
      dict set ties $kind [list $tie $net]
    }
    set inputs 0
    foreach {tag cell number} $spare_mix {
      set master [spare_master $cell]
      for {set n 0} {$n < $number} {incr n} {
        set inst [odb::dbInst_create $spare_block $master "${prefix}_${tag}_$n"]
        $inst setLocation $sx $sy
        $inst setPlacementStatus PLACED
        # The scan flop's SI takes its own QN until the stitch, as at the
        # scan swap.
        if {$tag eq "sdfh"} {
          set qn [odb::dbNet_create $spare_block "${prefix}_${tag}_${n}_qn"]
          [$inst findITerm QN] connect $qn
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          switch -- $pin {
            CLK { $iterm connect $clock_net }
            SE { $iterm connect $scan_enable }
            SI { $iterm connect $qn }
            SETN { $iterm connect [lindex [dict get $ties hi] 1] }
            default {
              $iterm connect [lindex [dict get $ties [expr {$inputs % 2 ? "lo_1" : "lo_0"}]] 1]
              incr inputs
            }
          }
        }
        if {![string match *DFF* $cell] && ![string match SDF* $cell]} {
          lappend untouched $inst
        }
        incr made
      }
    }
    dict for {kind tie} $ties {
      lappend untouched {*}$tie
    }
    incr cluster
  }
  utl::info FLW 985 "spares: $made spare cells and [expr {3 * $cluster}] tie cells in $cluster clusters"

  # Supplies first, then don't-touch: global_connect skips a don't-touch
  # cell, and a don't-touch net takes no new pin.
  global_connect
  foreach object $untouched { $object setDoNotTouch 1 }
}

source $::env(FLOW_SCRIPTS)/connect_supplies.tcl
