set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The northernmost partition of the west column moves up by one pair grid,
# which widens the channel below it to 12.96 um.
set north NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "osd_part" && [$inst getOrient] eq "MY" &&
      ($north eq "NULL" || [[$inst getBBox] yMin] > [[$north getBBox] yMin])} {
    set north $inst
  }
}
lassign [$north getLocation] x y
$north setPlacementStatus PLACED
$north setLocation $x [expr {$y + round(8.64 * $dbu)}]
$north setPlacementStatus FIRM
