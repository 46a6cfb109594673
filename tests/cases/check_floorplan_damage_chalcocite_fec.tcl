# Damage that the floorplan check must report: a ring macro turned upside down, a cell moved into a channel and a wider die
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient MX
$macro setPlacementStatus FIRM

set channel [[lindex [$block getBlockages] 0] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [$channel xMin] [$channel yMin]
    break
  }
}

# The die widened by 10 um, away from the fixed outline
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * [$block getDbUnitsPerMicron]}] [$die yMax]]
