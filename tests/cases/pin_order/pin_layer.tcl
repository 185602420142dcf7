set block [ord::get_db_block]
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M6] {*}$shape
