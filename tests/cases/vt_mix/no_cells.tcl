# Only the SRAMs and the physical cells are left, as in a database written
# before the netlist was read.
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    odb::dbInst_destroy $inst
  }
}
