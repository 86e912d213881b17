# NARROW M8 PIECES
# In each gap between two partitions, pdngen adds a narrow M8 strip of VSS
# beside the full straps, which stand there already, and puts it closer to
# them than the deck allows. The strip and the via stacks beneath it go.
set block [ord::get_db_block]
set limit [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set strips {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      if {min([$box getDX], [$box getDY]) >= $limit} continue
      lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      incr removed
    }
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      foreach box [$swire getWires] {
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
        }
      }
    }
  }
}
utl::info FLW 981 "power grid: $removed narrow M8 strips removed"
