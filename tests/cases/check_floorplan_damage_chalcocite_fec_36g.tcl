# Damage that the floorplan check must report: a receive-buffer macro with its read pins turned south, an error log
# macro moved down into the ring row, a cell in the channel between the third banks of lanes 0 and 1, and a taller die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set buffer [$block findInst {u_rx_buffer.g_lane[2].u_lane.u_macro}]
$buffer setPlacementStatus PLACED
$buffer setOrient R0
$buffer setPlacementStatus FIRM

set log [$block findInst {u_err_monitor.g_bank[1].u_log.u_macro}]
lassign [$log getLocation] x y
$log setPlacementStatus PLACED
$log setLocation $x [expr {$y - 60 * $dbu}]
$log setPlacementStatus FIRM

set west [[$block findInst {u_replay_ring.g_bank[2].g_lane[0].u_sram.u_macro}] getBBox]
set east [[$block findInst {u_replay_ring.g_bank[2].g_lane[1].u_sram.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {([$west xMax] + [$east xMin]) / 2}] [expr {([$west yMin] + [$west yMax]) / 2}]
    break
  }
}

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 5 * $dbu}]]
