# One spare freed and moved a row up, and one taken off don't-touch with its input cut from the tie net
set block [ord::get_db_block]
set moved [$block findInst spare_c00_nand2_0]
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [lindex $location 0] [expr {[lindex $location 1] + 270}]
set rewired [$block findInst spare_c01_inv_0]
$rewired setDoNotTouch 0
[$block findNet spare_c01_low] setDoNotTouch 0
set input [$rewired findITerm A]
$input disconnect
