# SCAN FLOPS
# Every DFFHQNx1 to x3 becomes the SDFH of the same drive and threshold,
# with SE on scan_en. SDFH has only QN, like the flop it replaces. Until
# the chains are stitched, each SI takes the flop's own QN. The first
# stage of a synchronizer must see only its crossing, so it keeps the
# plain flop and stays out of every chain.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} continue
  if {[string match *_sync.meta_q* [$inst getName]]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 902 "scan swap: $swapped flops replaced by SDFH"

# CLOCK GATE TEST ENABLES
# Yosys ties the test enable of the clock gates it infers low. Each gate
# takes scan_en, and tie cells left without loads are removed.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr moved
  if {$net eq "NULL"} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach driver $drivers {
      if {[string match TIELO* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 903 "scan swap: $moved clock gates moved to scan_en"
