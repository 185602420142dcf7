set block [ord::get_db_block]
set pin [lindex [[$block findBTerm disp_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
lassign $shape x1 y1 x2 y2
odb::dbBox_create $pin $layer $x1 [expr {$y1 + 48}] $x2 [expr {$y2 + 48}]
