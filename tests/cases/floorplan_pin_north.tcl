# Input pin on the north edge
# Expected: pin s_axis_tvalid is not on the west edge
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm s_axis_tvalid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {([$die xMin] + [$die xMax]) / 2}] [expr {[$die yMax] - $width}] [expr {([$die xMin] + [$die xMax]) / 2 + $height}] [$die yMax]
