set block [ord::get_db_block]
set shapes {}
foreach name {ret_data[0] ret_data[1]} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend shapes [list $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
}
lassign $shapes first second
odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]
