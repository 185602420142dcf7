set inst [[ord::get_db_block] findInst u_part_e0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 96}]
$inst setPlacementStatus LOCKED
