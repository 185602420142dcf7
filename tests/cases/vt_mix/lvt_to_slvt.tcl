set db [ord::get_db]

# Every third LVT logic cell takes its SLVT twin, as a timing repair with
# SLVT allowed everywhere would leave it.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} {
    continue
  }
  set twin [$db findMaster [string range [$master getName] 0 end-1]SL]
  if {$twin ne "NULL" && [incr count] % 3 == 0} {
    $inst swapMaster $twin
  }
}
