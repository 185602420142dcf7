source flow/common.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set level [$block getName]
set limit $::env(VT_LIMIT)  ;# percent

# CELL COUNTS
# The limit binds the logic cells. Fill, taps and decaps carry no logic, and
# the kit's fill comes in both flavours, so they are counted apart.
set cells 0
set slvt 0
set physical 0
set physical_slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set is_slvt [string match *_ASAP7_75t_SL [$master getName]]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
    incr physical
    incr physical_slvt $is_slvt
  } else {
    incr cells
    incr slvt $is_slvt
  }
}
if {$cells == 0} {
  puts "FAIL vt-mix $level: no standard cells in $::env(CHECK_DB)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set all_share [expr {100.0 * ($slvt + $physical_slvt) / ($cells + $physical)}]
puts [format "INFO vt-mix %s: with fill, taps and decaps SLVT %d of %d cells (%.1f%%)" $level \
  [expr {$slvt + $physical_slvt}] [expr {$cells + $physical}] $all_share]
puts "FIGURE slvt_pct [format %.2f $share]"
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s vt-mix %s: SLVT %d of %d logic cells (%.1f%%), limit %s%%" $verdict $level $slvt $cells $share $limit]
if {$verdict eq "FAIL"} {
  exit 1
}
