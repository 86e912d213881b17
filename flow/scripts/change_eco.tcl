# FUNCTIONAL CHANGE ON THE ROUTED TOP
# Change request 1.5 (STATE[4] underrun seen, ID 0xB5F00002), made on
# release 1.4's routed top with its spare cells alone. The cones were mapped
# by hand onto the spare cells' gate kinds and are proved against the
# resynthesized RTL by the sign-off's equivalence check. Base net names
# hold because the base is checked against its committed checksums first.
# Every new load taps a copy of its signal that is routed on M1 to M3 or M4,
# except channel 3's underrun, whose only net has a jog on M5.
read_db $::env(CHANGE_IN)
set block [ord::get_db_block]
set touched {}
set used {}
set changed_gates {}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "CHANGE: no instance $name" }
  return $inst
}

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc attach {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "CHANGE: no pin $pin on [$inst getName]" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect [net $name]
  lappend ::touched $name
}

# A spare gate: its ties are replaced by the named nets and its open output
# drives a new net.
proc gate {cluster kind inputs output} {
  set inst [instance [format "spare_%02d_%s" $cluster $kind]]
  $inst setDoNotTouch 0
  lappend ::used [$inst getName]
  foreach {pin name} $inputs {
    attach $inst $pin $name
  }
  set pin [expr {[string match "sdfh*" $kind] ? "D" : "Y"}]
  if {$pin eq "Y"} {
    attach $inst Y $output
  }
  puts "CHANGE gate [$inst getName] [[$inst getMaster] getName] $inputs -> $output"
}

# A load moved from its old net onto a new one.
proc move {name pin output} {
  lappend ::changed_gates $name
  set inst [instance $name]
  set old [[$inst findITerm $pin] getNet]
  attach $inst $pin $output
  puts "CHANGE load $name/$pin [$old getName] -> $output"
}

proc flop_output {cluster} {
  set inst [instance [format "spare_%02d_sdfh_0" $cluster]]
  return [[[$inst findITerm QN] getNet] getName]
}

# ROUTING SET-UP
# The global router reroutes, at the end of its incremental session, the
# nets whose pins change within it, so the session starts before the
# spares are wired. A first release trial that wired them before it left
# every new net without guides and unrouted (31 opens, record 042).
set netlist_only [expr {[info exists ::env(CHANGE_NETLIST_ONLY)] && $::env(CHANGE_NETLIST_ONLY)}]
if {!$netlist_only} {
  set_thread_count $::env(NUM_CORES)
  pin_access
  set_routing_layers -signal M2-M4
  global_route -start_incremental
}

# UNDERRUN SEEN
# next = rst_n & (underrun | (seen & !(start & stopped))) on a spare SDFH
# already on core_clk's tree and in a scan chain, whose QN (seen, inverted)
# keeps its chain link. Sources per channel: start's QN (or its true copy
# through an inverter), the stopped decode's NAND (stopped, inverted), the
# underrun register's QN or its hold buffer, and a reset buffer nearby.
set flags {
  0 15 _01135_ {}      _06756_ net8145 net5322
  1 30 {}      _10734_ _06761_ _00196_ net5320
  2 34 _01137_ {}      _06757_ net9926 net5325
  3 23 net6312 {}      _06762_ _00300_ net5328
}
set seen {}
foreach {channel cluster start_n start stopped_n underrun_n reset} $flags {
  if {$start_n eq ""} {
    set start_n eco_start_n_$channel
    gate $cluster inv_0 [list A $start] $start_n
  }
  set seen_n [flop_output $cluster]
  lappend seen $seen_n
  gate $cluster nor2_0 [list A $start_n B $stopped_n] eco_start_accepted_$channel
  gate $cluster or2_0 [list A $seen_n B eco_start_accepted_$channel] eco_hold_n_$channel
  gate $cluster nand2_0 [list A $underrun_n B eco_hold_n_$channel] eco_seen_set_$channel
  gate $cluster and2_0 [list A $reset B eco_seen_set_$channel] eco_seen_next_$channel
  gate $cluster sdfh_0 [list D eco_seen_next_$channel] $seen_n
  lappend touched $seen_n
}

# STATE[4] READ
# The channel select of cmd_channel (beat_data[5:4]: _06420_ and net5872
# for bit 0, net5867 for bit 1 inverted) picks the flag, and the STATE
# decode (_06413_ for 0x10..0x11 with net5739 for bit 0) gates it. The
# read data's bit 4 is the AND of two OR3s, of which only _19175_ is 0 at
# STATE, so the flag joins that OR3 through its C input.
lassign $seen seen0 seen1 seen2 seen3
gate 0 ao22_0 [list A1 $seen1 A2 _06420_ B1 $seen0 B2 net5872] eco_seen_mux_01_n
gate 0 inv_0 [list A net5867] eco_channel_1
gate 36 ao22_0 [list A1 $seen3 A2 _06420_ B1 $seen2 B2 net5872] eco_seen_mux_23_n
gate 36 aoi22_0 [list A1 eco_seen_mux_23_n A2 eco_channel_1 B1 eco_seen_mux_01_n B2 net5867] eco_seen_selected
gate 36 nand2_0 [list A _06413_ B net5739] eco_state_read_n
gate 36 inv_0 [list A eco_state_read_n] eco_state_read
gate 36 and2_0 [list A eco_state_read B eco_seen_selected] eco_seen_read
gate 36 or2_0 [list A _06686_ B eco_seen_read] eco_read_bit4_term
move _19175_ C eco_read_bit4_term

# ID
# 0x00 is the pair decode _06346_ & _06344_ (0x00 or 0x02) with bit 1
# (_14842_) low, decoded in cluster 36 beside bit 1's OR3, whose other
# inputs carry the release's worst setup path. Bit 0 loses the ID term of its AO221 (A1, 1 only at 0x00,
# 0x01, 0x10 and 0x11), and bit 1 gains it through an input of its OR3.
gate 36 nand2_1 [list A _06346_ B _06344_] eco_id_pair_n
gate 36 nor2_1 [list A eco_id_pair_n B _14842_] eco_id_read
gate 0 inv_1 [list A eco_id_read] eco_id_read_n
gate 0 and2_0 [list A _06875_ B eco_id_read_n] eco_read_bit0_term
move _19397_ A1 eco_read_bit0_term
gate 36 nor2_0 [list A _06859_ B eco_id_read] eco_read_bit1_term_n
gate 36 inv_1 [list A eco_read_bit1_term_n] eco_read_bit1_term
move _19353_ B eco_read_bit1_term

set touched [lsort -unique $touched]
set used [lsort -unique $used]
puts "CHANGE spares used: [llength $used]"
puts "CHANGE nets touched: [llength $touched]"
if {[info exists ::env(CHANGE_USED)]} {
  set stream [open $::env(CHANGE_USED) w]
  puts $stream "# Spares wired by change request 1.5 (flow/scripts/change_eco.tcl)"
  puts $stream [join $used "\n"]
  close $stream
}
if {$netlist_only} {
  write_db $::env(CHANGE_OUT)
  exit
}

# ROUTING
# Only the touched nets are rerouted, on M2 to M4. The router found no
# access to the scan enable pin of u_config.velocity[30] beside the new
# wires while its net kept its old wires, so that net is routed again too,
# and so are the other signal nets on the wired cells' pins (the flags'
# scan enable and scan in), which otherwise hold the router to their old
# pin access. Clock nets and nets with wires above M4 keep their wires.
lappend touched net6607
proc high_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 4} { return 1 }
  }
  return 0
}
foreach name [concat $used $changed_gates] {
  foreach iterm [[instance $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $touched [$net getName]] >= 0} continue
    if {[$net getSigType] eq "CLOCK" || [string match "clock_*" [$net getName]] || [high_wire $net]} {
      puts "CHANGE keeps wires of [$net getName] on $name"
      continue
    }
    lappend touched [$net getName]
  }
}
set touched [lsort -unique $touched]
puts "CHANGE nets rerouted: [llength $touched]"
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router keeps every net that has wires and no guides.
set rerouted 0
foreach net [$block getNets] {
  if {[lsearch -exact -sorted $touched [$net getName]] < 0} {
    $net clearGuides
  } else {
    incr rerouted
  }
}
puts "CHANGE nets with new guides: $rerouted"

# The detailed router takes its top layer from here, and must see the
# ports on M5 to M7 as within it.
set_routing_layers -signal M2-M7
# The router checks the wires that it keeps against their nets'
# non-default rules, while the sign-off checks the technology rules, so the
# rules are lifted from the kept nets while the router runs and are put
# back before the database is written.
set lifted {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [lsearch -exact -sorted $touched [$net getName]] < 0} {
    lappend lifted $net $rule
    $net setNonDefaultRule NULL
  }
}
puts "CHANGE non-default rules lifted while routing: [expr {[llength $lifted] / 2}]"

set drc_args {}
if {[info exists ::env(CHANGE_DRC)]} { lappend drc_args -output_drc $::env(CHANGE_DRC) }
if {[info exists ::env(CHANGE_DRT_END)]} { lappend drc_args -droute_end_iter $::env(CHANGE_DRT_END) }
detailed_route -verbose 1 {*}$drc_args
foreach {net rule} $lifted {
  $net setNonDefaultRule $rule
}
write_db $::env(CHANGE_OUT)
