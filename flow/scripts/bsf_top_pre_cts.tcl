# SRAM CLOCK PINS
# Each SRAM clock pin loads as much as 54 flops, so the pins leave the tree
# and get a clock buffer of their own after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {g_window\\?\[(\d+)} [$inst getName] -> channel]} {
    utl::error FLW 931 "SRAM clock: no channel in [$inst getName]"
  }
  set pin [$inst findITerm clk]
  dict lappend ::sram_clock_pins $channel $pin
  $pin disconnect
}
utl::info FLW 932 "SRAM clock: [llength [concat {*}[dict values $::sram_clock_pins]]] SRAM clock pins held out of the tree"
