set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The logic cells within 12 um east of the west column are taken out, so the
# spine begins at its SRAM column.
set column 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "osd_part" && [$inst getOrient] eq "MY"} {
    set column [expr {max($column, [[$inst getBBox] xMax])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [[$inst getBBox] xMin] < $column + round(12 * $dbu)} {
    odb::dbInst_destroy $inst
  }
}
