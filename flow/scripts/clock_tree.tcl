# CORE_CLK TREE BY QUERY
# Procedures that build a clock tree of fixed depth on a placed database,
# shared by both levels. Below a root, every register sees four cells:
#
#   large gate   root > gate > gate buffer > branch > leaf
#   small gate   root > spine > gate > branch > leaf
#   ungated      root > spine > rib > branch > leaf
#
# A leaf is a buffer on a cluster of registers, or an inferred clock gate,
# which stands in place of a leaf buffer. A large gate drives more branches
# than a clock gate can, so a buffer beside it takes them, and the gate is
# fed from the root in place of a spine. Clusters are made by halving a set
# of pins along its longer side at the median, and each new cell stands at
# the centre of its loads until detailed placement legalizes it.

namespace eval clock_tree {
  variable count 0
  variable nets {}
  variable cells {}
  variable leaves {}

  proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
  }
  variable root_cell [setting CLOCK_TREE_ROOT_CELL BUFx24_ASAP7_75t_SL]
  variable spine_cell [setting CLOCK_TREE_SPINE_CELL BUFx24_ASAP7_75t_SL]
  variable rib_cell [setting CLOCK_TREE_RIB_CELL BUFx16f_ASAP7_75t_SL]
  variable gate_buffer_cell [setting CLOCK_TREE_GATE_BUFFER_CELL BUFx24_ASAP7_75t_SL]
  variable branch_cell [setting CLOCK_TREE_BRANCH_CELL BUFx24_ASAP7_75t_SL]
  variable leaf_cell [setting CLOCK_TREE_LEAF_CELL BUFx12f_ASAP7_75t_SL]
  variable gate_cell [setting CLOCK_TREE_GATE_CELL ICGx2_ASAP7_75t_SL]
  # Inferred clock gates below a module gate stand in for leaf buffers;
  # where set, they take this cell.
  variable inferred_gate_cell [setting CLOCK_TREE_INFERRED_GATE_CELL ""]
  variable leaf_size [setting CLOCK_TREE_LEAF_SIZE 24]
  variable leaf_span [setting CLOCK_TREE_LEAF_SPAN 24.0]
  variable branch_size [setting CLOCK_TREE_BRANCH_SIZE 16]
  variable branch_span [setting CLOCK_TREE_BRANCH_SPAN 1e9]
  variable gate_buffer_size [setting CLOCK_TREE_GATE_BUFFER_SIZE 1000]
  variable rib_size [setting CLOCK_TREE_RIB_SIZE 8]
  variable spine_size [setting CLOCK_TREE_SPINE_SIZE 8]
  variable gate_branches [setting CLOCK_TREE_GATE_BRANCHES 2]
  # Without the branch level, a gate, a rib's stand-in or a gate buffer
  # drives its leaf buffers itself, and every register sees one cell fewer.
  variable branch_level [setting CLOCK_TREE_BRANCH_LEVEL 1]

  proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} { utl::error FLW 960 "clock tree: no cell $name" }
    return $found
  }

  proc microns {dbu} { expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])} }
  proc dbu {microns} { expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])} }

  # A pin as {iterm x y}, at the centre of its instance, in microns.
  proc point {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # A macro pin as a point, where the pin itself lies.
  proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { utl::error FLW 966 "clock tree: pin [[$iterm getInst] getName] has no shape" }
    list $iterm [microns $x] [microns $y]
  }

  proc centre {points} {
    set x [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap p $points {lindex $p 2}]] / [llength $points]}]
    list $x $y
  }

  proc clusters {points size {span 1e9}} {
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && $dx <= $span && $dy <= $span} {
      return [list $points]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
      [clusters [lrange $sorted $half end] $size $span]
  }

  # A new buffer at (x, y) in microns, driving a new net of its own.
  proc buffer {cell stage x y} {
    variable count
    variable nets
    variable cells
    set block [ord::get_db_block]
    incr count
    set name "clock_${stage}_$count"
    set inst [odb::dbInst_create $block [master $cell] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $net
    lappend nets [$net getName]
    lappend cells $name
    return $inst
  }

  proc take {net points} {
    foreach p $points {
      set iterm [lindex $p 0]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
  }

  # A buffer at the centre of its loads. Returns its input as a point.
  proc drive {points cell stage} {
    lassign [centre $points] x y
    set inst [buffer $cell $stage $x $y]
    take [[$inst findITerm Y] getNet] $points
    list [$inst findITerm A] $x $y
  }

  proc is_gate {iterm} {
    string match ICG* [[[$iterm getInst] getMaster] getName]
  }

  # Branch buffers below one net, on leaf buffers for its registers and on
  # its inferred gates. Returns the branches' inputs.
  proc branches {net} {
    variable leaf_cell
    variable branch_cell
    variable leaf_size
    variable leaf_span
    variable branch_size
    variable branch_span
    variable leaves
    set registers {}
    set inputs {}
    variable inferred_gate_cell
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_gate $iterm]} {
        if {$inferred_gate_cell ne ""} { [$iterm getInst] swapMaster [master $inferred_gate_cell] }
        lappend inputs [point $iterm]
      } else {
        lappend registers [point $iterm]
      }
    }
    if {[llength $registers]} {
      foreach cluster [clusters $registers $leaf_size $leaf_span] {
        lappend inputs [drive $cluster $leaf_cell leaf]
      }
    }
    lappend leaves {*}[lmap input $inputs {lindex $input 0}]
    variable branch_level
    if {!$branch_level} { return $inputs }
    lmap cluster [clusters $inputs $branch_size $branch_span] { drive $cluster $branch_cell branch }
  }

  # The tree below a root for some module gates and ungated registers.
  # Returns the points the root must drive.
  proc below_root {gates registers} {
    variable nets
    variable gate_cell
    variable gate_buffer_cell
    variable gate_branches
    variable branch_cell
    variable branch_size
    variable branch_span
    variable rib_cell
    variable rib_size
    variable spine_cell
    variable spine_size
    variable leaf_cell
    variable leaf_size
    variable leaf_span
    set from_root {}
    set from_spine {}
    foreach gate $gates {
      $gate swapMaster [master $gate_cell]
      set gated [[$gate findITerm GCLK] getNet]
      lappend nets [$gated getName]
      set inputs [branches $gated]
      set large [expr {[llength $inputs] > $gate_branches}]
      if {$large} {
        variable gate_buffer_size
        set inputs [lmap cluster [clusters $inputs $gate_buffer_size] {
          drive $cluster $gate_buffer_cell gate_buffer
        }]
      }
      take $gated $inputs
      lassign [centre $inputs] x y
      $gate setLocation [dbu $x] [dbu $y]
      if {$large} {
        lappend from_root [point [$gate findITerm CLK]]
      } else {
        lappend from_spine [point [$gate findITerm CLK]]
      }
    }
    if {[llength $registers]} {
      variable leaves
      set ungated [lmap cluster [clusters $registers $leaf_size $leaf_span] { drive $cluster $leaf_cell leaf }]
      lappend leaves {*}[lmap input $ungated {lindex $input 0}]
      set inputs [lmap cluster [clusters $ungated $branch_size $branch_span] { drive $cluster $branch_cell branch }]
      foreach cluster [clusters $inputs $rib_size] {
        lappend from_spine [drive $cluster $rib_cell rib]
      }
    }
    foreach cluster [clusters $from_spine $spine_size] {
      lappend from_root [drive $cluster $spine_cell spine]
    }
    return $from_root
  }

  # A tree sized to its loads: a level is added only where a cell would
  # drive more than its cluster size. Every register then sees three or
  # four cells below the root, a module gate among them, and each large
  # gate drives its branches itself when it takes no more than
  # gate_branches_fit of them. Returns the points the root must drive.
  variable gate_fit_cell [setting CLOCK_TREE_GATE_FIT_CELL ICGx4_ASAP7_75t_SL]
  variable gate_branches_fit [setting CLOCK_TREE_GATE_BRANCHES_FIT 6]
  # A gate that drives gate buffers, which stand in for a root's loads.
  variable gate_buffered_cell [setting CLOCK_TREE_GATE_BUFFERED_CELL $gate_cell]
  variable gate_clone [setting CLOCK_TREE_GATE_CLONE 0]
  variable root_size [setting CLOCK_TREE_ROOT_SIZE 12]
  variable above_root {}

  proc below_root_fit {gates registers} {
    variable nets
    variable gate_cell
    variable gate_fit_cell
    variable gate_branches_fit
    variable gate_buffer_cell
    variable gate_buffer_size
    variable branch_cell
    variable branch_size
    variable branch_span
    variable rib_cell
    variable rib_size
    variable root_size
    variable leaf_cell
    variable leaf_size
    variable leaf_span
    variable leaves
    set from_root {}
    variable gate_leaves
    foreach gate $gates {
      set gated [[$gate findITerm GCLK] getNet]
      lappend nets [$gated getName]
      if {$gate_leaves} {
        lappend from_root {*}[gate_as_leaves $gate $gated]
        continue
      }
      set inputs [branches $gated]
      variable gate_clone
      if {$gate_clone && [llength $inputs] > $gate_branches_fit} {
        # A gate with more loads than it can drive is cloned: each copy
        # shares the gate's enable and test enable, drives one cluster of
        # its loads and hangs where the gate would, so that its registers
        # see no more cells than those of a small gate.
        set groups [clusters $inputs $gate_branches_fit $branch_span]
        set inputs [lindex $groups 0]
        foreach group [lrange $groups 1 end] {
          lassign [centre $group] x y
          variable count
          incr count
          set clone [odb::dbInst_create [ord::get_db_block] [$gate getMaster] "clock_gate_clone_$count"]
          foreach pin {ENA SE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          set net [odb::dbNet_create [ord::get_db_block] "clock_gate_clone_${count}_net"]
          $net setSigType CLOCK
          [$clone findITerm GCLK] connect $net
          lappend nets [$net getName]
          $clone swapMaster [master [expr {[llength $group] > 2 ? $gate_fit_cell : $gate_cell}]]
          take $net $group
          $clone setLocation [dbu $x] [dbu $y]
          $clone setPlacementStatus PLACED
          lappend from_root [point [$clone findITerm CLK]]
          utl::info FLW 975 "clock tree: [$clone getName] copies [$gate getName] and drives [llength $group] cells"
        }
      }
      set buffered [expr {[llength $inputs] > $gate_branches_fit}]
      if {$buffered} {
        variable gate_buffered_cell
        $gate swapMaster [master $gate_buffered_cell]
        # Gate buffers on leaves keep to a branch's span.
        variable branch_level
        set span [expr {$branch_level ? 1e9 : $branch_span}]
        set inputs [lmap cluster [clusters $inputs $gate_buffer_size $span] {
          drive $cluster $gate_buffer_cell gate_buffer
        }]
      } elseif {[llength $inputs] > 2} {
        $gate swapMaster [master $gate_fit_cell]
      } else {
        $gate swapMaster [master $gate_cell]
      }
      take $gated $inputs
      lassign [centre $inputs] x y
      $gate setLocation [dbu $x] [dbu $y]
      # A gate with gate buffers has one cell more below it, so it hangs
      # one level up, on the root's own driver.
      if {$buffered} {
        variable above_root
        lappend above_root [point [$gate findITerm CLK]]
      } else {
        lappend from_root [point [$gate findITerm CLK]]
      }
      utl::info FLW 971 "clock tree: [$gate getName] [[$gate getMaster] getName] drives [llength $inputs] cells"
    }
    if {[llength $registers]} {
      set ungated [lmap cluster [clusters $registers $leaf_size $leaf_span] { drive $cluster $leaf_cell leaf }]
      lappend leaves {*}[lmap input $ungated {lindex $input 0}]
      if {$gate_leaves} {
        # The leaf buffers stand level with the gates that drive their
        # registers, and both hang on the roots.
        lappend from_root {*}$ungated
        return $from_root
      }
      set inputs [lmap cluster [clusters $ungated $branch_size $branch_span] { drive $cluster $branch_cell branch }]
      # A rib level stands in for the gate that gated registers see. With
      # no branch level, the branch itself stands in for the gate.
      variable branch_level
      if {$branch_level} {
        set inputs [lmap cluster [clusters $inputs $rib_size] { drive $cluster $rib_cell rib }]
      }
      lappend from_root {*}$inputs
    }
    return $from_root
  }

  # GATES AS LEAVES
  # A module gate drives its registers itself, in clusters of a leaf
  # buffer's size and span: the gate takes the first cluster and a copy of
  # it, sharing its enable and test enable, takes each other one. The gate
  # and its copies are leaves. Returns their clock inputs.
  variable gate_leaves [setting CLOCK_TREE_GATE_LEAVES 0]
  variable gate_leaf_cell [setting CLOCK_TREE_GATE_LEAF_CELL ICGx4_ASAP7_75t_SL]

  proc gate_as_leaves {gate gated} {
    variable leaf_size
    variable leaf_span
    variable gate_leaf_cell
    variable leaves
    variable nets
    variable count
    set registers {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_gate $iterm]} { utl::error FLW 976 "clock tree: [$gate getName] drives the gate [[$iterm getInst] getName]" }
      lappend registers [point $iterm]
    }
    set groups [clusters $registers $leaf_size $leaf_span]
    $gate swapMaster [master $gate_leaf_cell]
    set inputs {}
    foreach group $groups {
      if {![llength $inputs]} {
        set cell $gate
        set net $gated
      } else {
        incr count
        set cell [odb::dbInst_create [ord::get_db_block] [master $gate_leaf_cell] "clock_gate_clone_$count"]
        foreach pin {ENA SE} {
          [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create [ord::get_db_block] "clock_gate_clone_${count}_net"]
        $net setSigType CLOCK
        [$cell findITerm GCLK] connect $net
        lappend nets [$net getName]
        $cell setPlacementStatus PLACED
      }
      take $net $group
      lassign [centre $group] x y
      $cell setLocation [dbu $x] [dbu $y]
      lappend leaves [$cell findITerm CLK]
      lappend inputs [point [$cell findITerm CLK]]
    }
    utl::info FLW 971 "clock tree: [$gate getName] and [expr {[llength $groups] - 1}] copies drive [llength $registers] registers"
    return $inputs
  }

  # Module gates and registers on a net, leaving out macro pins.
  proc sinks {net} {
    set gates {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[is_gate $iterm]} { lappend gates [$iterm getInst] } else { lappend registers [point $iterm] }
    }
    list $gates $registers
  }

  # BALANCE
  # Delay buffers ahead of each early leaf, so that every leaf's output
  # comes within a tolerance of the latest. The leaves are the inputs of
  # leaf buffers and of inferred gates. Runs once the tree is built and
  # the clocks propagate, with placement parasitics.
  variable delay_cell [setting CLOCK_TREE_DELAY_CELL BUFx12f_ASAP7_75t_SL]
  variable delay_step [setting CLOCK_TREE_DELAY_STEP 14.0]
  variable tolerance [setting CLOCK_TREE_TOLERANCE 10.0]
  # Leaves are brought up to this quantile of the leaf arrivals; later
  # leaves keep their own.
  variable quantile [setting CLOCK_TREE_BALANCE_QUANTILE 1.0]
  variable offset [setting CLOCK_TREE_BALANCE_OFFSET 0.0]

  proc leaf_arrival {input} {
    set inst [$input getInst]
    set output [expr {[is_gate $input] ? "GCLK" : "Y"}]
    # A flattened name keeps its bus brackets escaped in the database.
    set pin [get_pins -quiet [$inst getName]/$output]
    if {![llength $pin]} { set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$output] }
    get_property $pin arrival_max_rise
  }

  proc balance {clock} {
    variable leaves
    variable delay_cell
    variable delay_step
    variable tolerance
    variable quantile
    set arrivals [lmap input $leaves { list $input [leaf_arrival $input] }]
    set sorted [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
    variable offset
    set latest [expr {[lindex $sorted [expr {int(ceil($quantile * [llength $sorted])) - 1}]] + $offset}]
    set added 0
    foreach entry $arrivals {
      lassign $entry input arrival
      set steps [expr {int(round(($latest - $arrival) / $delay_step))}]
      if {$latest - $arrival <= $tolerance || $steps < 1} continue
      lassign [point $input] input x y
      set net [$input getNet]
      for {set step 0} {$step < $steps} {incr step} {
        set delay [buffer $delay_cell delay $x $y]
        [$delay findITerm A] connect $net
        set net [[$delay findITerm Y] getNet]
        incr added
      }
      $input disconnect
      $input connect $net
    }
    utl::info FLW 969 [format "clock tree %s: leaves %d, target %.1f ps, latest %.1f ps, %d delay buffers" \
      $clock [llength $leaves] $latest [lindex $sorted end] $added]
  }
}

