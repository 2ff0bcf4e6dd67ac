# Moves one M5 strap of VDD, one of those that run the core's height, a track to the east
foreach wire [[[ord::get_db_block] findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box yMax] - [$box yMin] > 100000} {
      odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + 48}] [$box yMin] \
        [expr {[$box xMax] + 48}] [$box yMax] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      return
    }
  }
}
