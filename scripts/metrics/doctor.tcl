set source $::env(DOCTOR_IN)
set target $::env(DOCTOR_OUT)
set defect $::env(DOCTOR_DEFECT)
read_db $source
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "no master $name" }
  return $found
}

# Instances on the nets that the instance's output drives.
proc loads {inst} {
  set found {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      if {![$other isInputSignal]} continue
      lappend found [$other getInst]
    }
  }
  return $found
}

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_clock_cell {inst} {
  regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]
}

# The weakest cell of the same function, which keeps the tree's polarity.
proc weaken {inst} {
  set name [[$inst getMaster] getName]
  set weak [expr {[regexp {^(INV|CKINV)} $name] ? "INVxp33_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
  $inst swapMaster [master $weak]
  return "$name -> $weak"
}

# Clock buffers, inverters and gates below an instance, itself first.
proc subtree {inst} {
  set found {}
  set level [list $inst]
  while {[llength $level]} {
    set next {}
    foreach member $level {
      if {![is_clock_cell $member]} continue
      lappend found $member
      lappend next {*}[loads $member]
    }
    set level $next
  }
  return $found
}

proc registers_below {inst} {
  set count 0
  foreach member [subtree $inst] {
    foreach load [loads $member] { incr count [is_register $load] }
  }
  return $count
}

# The cell on the port's net with the most registers below it.
proc root_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set best ""
  set most 0
  foreach term [[$bterm getNet] getITerms] {
    set inst [$term getInst]
    if {![is_clock_cell $inst]} continue
    set count [registers_below $inst]
    if {$count > $most} {
      set most $count
      set best $inst
    }
  }
  if {$best eq ""} { error "no clock cell on $port reaches a register" }
  return $best
}

# {cell registers}: the clock cell, not a gate, that drives most registers.
proc busiest_leaf {clock} {
  set best ""
  set most 0
  foreach inst [subtree [root_buffer $clock]] {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set registers 0
    foreach load [loads $inst] { incr registers [is_register $load] }
    if {$registers > $most} {
      set most $registers
      set best $inst
    }
  }
  if {$best eq ""} { error "no clock cell on $clock drives a register" }
  return [list $best $most]
}

# The SRAM named DOCTOR_SRAM, else the first by name.
proc chosen_sram {} {
  set srams [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}
  }]
  set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
  if {![llength $srams]} { error "no SRAM" }
  if {![info exists ::env(DOCTOR_SRAM)] || $::env(DOCTOR_SRAM) eq ""} { return [lindex $srams 0] }
  foreach inst $srams {
    if {[string map {\\ {}} [$inst getName]] eq $::env(DOCTOR_SRAM)} { return $inst }
  }
  error "no SRAM $::env(DOCTOR_SRAM)"
}

switch $defect {
  core {
    # The core is cut to its lower half.
    set core [$block getCoreArea]
    set half [expr {([$core yMin] + [$core yMax]) / 2}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $half]
    puts "DOCTOR core area halved to [$core xMin] [$core yMin] [$core xMax] $half"
  }
  outline {
    # Die and core are made a third wider to the east.
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set grow [expr {[$core dx] / 3}]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $grow}] [$die yMax]]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $grow}] [$core yMax]]
    puts "DOCTOR die and core widened by $grow"
  }
  slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
      if {[string match {TAPCELL*} $name] || [string match {FILLER*} $name] || [string match {DECAP*} $name]} continue
      # Don't-touch cells, the spares and their ties, refuse a new master.
      if {[$inst isDoNotTouch]} continue
      $inst swapMaster [master ${stem}SL]
      incr swapped
    }
    puts "DOCTOR $swapped cells swapped to SLVT masters"
  }
  hold {
    # Cells of an eighth of the standard-cell area are renamed as ECO hold
    # buffers, which leaves the area and the utilization alone.
    set cells [lmap inst [$block getInsts] {
      set cell [$inst getMaster]
      expr {[$cell isBlock] || [$cell getType] in {CORE_SPACER CORE_WELLTAP} ? [continue] : $inst}
    }]
    set area 0
    foreach inst $cells { incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}] }
    set renamed 0
    set count 0
    foreach inst $cells {
      if {$renamed >= $area / 8} break
      incr renamed [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
      $inst rename eco_hold_$count
      incr count
    }
    puts "DOCTOR $count cells renamed eco_hold_*"
  }
  root {
    # The first three levels of cells after the clock port become the
    # weakest of their kind, which delays every register.
    set level [list [root_buffer $::env(DOCTOR_CLOCK)]]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach inst $level {
        if {![is_clock_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} continue
        puts "DOCTOR root level $depth [$inst getName] [weaken $inst]"
        lappend next {*}[loads $inst]
      }
      set level $next
    }
  }
  leaf {
    # The clock cell that drives most registers becomes the weakest of its kind.
    lassign [busiest_leaf $::env(DOCTOR_CLOCK)] best most
    puts "DOCTOR leaf [$best getName] ($most registers) [weaken $best]"
  }
  partition {
    # The first partition's core_clk pin moves from its pin buffer to the
    # net of the clock cell that drives most registers, which puts the pin
    # where the top's registers are clocked, a whole partition tree late.
    # (Weakening the pin buffer alone moved the pin about 30 ps since the
    # buffer drives one short net, which the 100 ps limit can absorb.) A
    # SPEF, where one is read, still places the pin on its old net, so the
    # new branch then has no wire parasitics.
    set partition [$block findInst u_channel0]
    if {$partition eq "NULL"} { error "no u_channel0" }
    set pin [$partition findITerm core_clk]
    set old_net [$pin getNet]
    if {$old_net eq "NULL"} { error "u_channel0/core_clk is not connected" }
    lassign [busiest_leaf $::env(DOCTOR_CLOCK)] leaf most
    set net [[$leaf findITerm Y] getNet]
    if {$net eq "NULL"} { error "[$leaf getName] drives no net" }
    $pin disconnect
    $pin connect $net
    puts "DOCTOR partition clock pin u_channel0/core_clk moved from [$old_net getName] to [$net getName] of [$leaf getName] ($most registers)"
  }
  sram {
    # The driver of one SRAM's clock pin (DOCTOR_SRAM, else the first by
    # name) becomes the weakest of its kind, which moves that channel's
    # five offsets.
    set chosen [chosen_sram]
    set driver ""
    foreach term [[[$chosen findITerm clk] getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { error "no driver of [$chosen getName]/clk" }
    puts "DOCTOR SRAM clock driver [$driver getName] of [$chosen getName] [weaken $driver]"
  }
  sram_net {
    # One SRAM's clock pin (DOCTOR_SRAM, else the first by name) moves from
    # its SRAM clock buffer to the net of the clock cell that drives most
    # registers, which puts it near the register arrivals instead of ahead
    # of them. The SPEF still places the pin on its old net, so the new
    # branch has no wire parasitics.
    set chosen [chosen_sram]
    set pin [$chosen findITerm clk]
    set old_net [$pin getNet]
    lassign [busiest_leaf $::env(DOCTOR_CLOCK)] leaf most
    set net [[$leaf findITerm Y] getNet]
    if {$net eq "NULL"} { error "[$leaf getName] drives no net" }
    $pin disconnect
    $pin connect $net
    puts "DOCTOR SRAM clock pin [$chosen getName]/clk moved from [$old_net getName] to [$net getName] of [$leaf getName] ($most registers)"
  }
  sram_column {
    # The column of the chosen SRAM (DOCTOR_SRAM, else the first by name)
    # moves south to stand 2 um above the placement blockage below it, as
    # release 1.2 stood channel 0's first column on the keep-out, which
    # widens the channel above the column by as much.
    set chosen [chosen_sram]
    set prefix [regsub {\.u_sram_[a-z_]+\.u_ram$} [string map {\\ {}} [$chosen getName]] {}]
    set column {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
      if {[[$inst getBBox] xMin] != [[$chosen getBBox] xMin]} continue
      if {[string first "$prefix." [string map {\\ {}} [$inst getName]]] == 0} { lappend column $inst }
    }
    set bottom [tcl::mathfunc::min {*}[lmap inst $column { [$inst getBBox] yMin }]]
    set floor ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMax] > $bottom || [$box xMax] <= [[$chosen getBBox] xMin]
          || [$box xMin] >= [[$chosen getBBox] xMax]} continue
      if {$floor eq "" || [$box yMax] > $floor} { set floor [$box yMax] }
    }
    if {$floor eq ""} { error "no placement blockage below the column of [$chosen getName]" }
    set shift [expr {$floor + 2 * $micron - $bottom}]
    foreach inst $column {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + $shift}]
      $inst setPlacementStatus $status
    }
    puts [format "DOCTOR SRAM column %s (%d SRAMs) moved by %.3f um to stand 2 um above the blockage at y = %.3f um" \
      $prefix [llength $column] [expr {double($shift) / $micron}] [expr {double($floor) / $micron}]]
  }
  spare_ties {
    # The tie cells of cluster DOCTOR_CLUSTER (else 00) let go of their
    # nets, which leaves the cluster's spare inputs undriven.
    set cluster [environment DOCTOR_CLUSTER 00]
    set freed 0
    foreach kind {lo_0 lo_1 hi} {
      set tie [$block findInst spare_${cluster}_tie_$kind]
      if {$tie eq "NULL"} { error "no spare_${cluster}_tie_$kind" }
      # Don't-touch cells and nets refuse a disconnect.
      $tie setDoNotTouch 0
      foreach term [$tie getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          set net [$term getNet]
          $net setDoNotTouch 0
          $term disconnect
          $net setDoNotTouch 1
          incr freed
        }
      }
      $tie setDoNotTouch 1
    }
    puts "DOCTOR spare cluster $cluster: $freed tie outputs disconnected"
  }
  spare_cluster {
    # Cluster DOCTOR_CLUSTER (else 00) is deleted with its ties and their nets.
    set cluster [environment DOCTOR_CLUSTER 00]
    set nets {}
    set deleted 0
    foreach inst [$block getInsts] {
      if {![string match spare_${cluster}_* [$inst getName]]} continue
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [string match spare_${cluster}_* [$net getName]]} {
          lappend nets [$net getName]
          $net setDoNotTouch 0
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr deleted
    }
    if {!$deleted} { error "no spare cluster $cluster" }
    foreach name [lsort -unique $nets] {
      odb::dbNet_destroy [$block findNet $name]
    }
    puts "DOCTOR spare cluster $cluster deleted: $deleted cells, [llength [lsort -unique $nets]] nets"
  }
  default {
    error "unknown defect $defect"
  }
}
write_db $target
