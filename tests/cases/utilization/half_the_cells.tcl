# Every other standard cell is taken out, as if the outline had been set for
# twice the netlist.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [incr count] % 2 == 0} {
    odb::dbInst_destroy $inst
  }
}
