source flow/common.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# AREAS
# Standard cells with their taps, fill and decaps left out, plus the SRAMs.
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0 || $core_area == 0} {
  puts "FAIL utilization [$block getName]: no standard cells or no core in $::env(CHECK_DB)"
  exit 1
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figures [format "%.1f%% in %s, cells and taps %.1f um2 (%d), SRAMs %.1f um2, core %.1f um2" \
  $utilization [file tail $::env(CHECK_DB)] $cell_area $cells $macro_area $core_area]
puts "FIGURE utilization_pct [format %.2f $utilization]"

# The target binds the placed database, and the routed one is reported.
if {![info exists ::env(UTILIZATION_RANGE)]} {
  puts "INFO utilization [$block getName]: $figures"
  exit 0
}
lassign $::env(UTILIZATION_RANGE) low high
if {$utilization >= $low && $utilization <= $high} {
  puts "PASS utilization [$block getName]: $figures, range $low to $high%"
} else {
  puts "FAIL utilization [$block getName]: $figures, range $low to $high%"
  exit 1
}
