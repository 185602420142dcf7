source flow/common.tcl
source flow/eco/state.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)
set block [ord::get_db_block]
write_state $::env(ROUND_STATE)
set start [read_state $::env(ROUND_STATE)]
read_eco_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# THRESHOLD SWAPS
# Setup is repaired by cells of the same footprint only, so every pin and
# wire stays where it is and the route stands. The resizer reports each swap
# to the global router, which stops on a segmentation fault unless its
# incremental mode is open, and which then drops the wires of the swapped
# cells' nets (23 nets opened in a trial). The wires are therefore detached
# from their nets during the repair and attached again afterwards, and the
# incremental mode is never closed, so no net is routed again.
set kept {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    lappend kept $wire $net
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -match_cell_footprint -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down
foreach {wire net} $kept {
  $wire attach $net
}
foreach {wire net} $kept {
  if {[$net getWire] ne $wire} {
    error "[$net getName] lost its wire"
  }
}
puts "eco: [expr {[llength $kept] / 2}] routed nets keep their wires"

# GEOMETRY CHECK
# A swapped cell must keep its size and the shapes of its pins.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set old_name [lindex [dict get $start inst $name] 0]
  if {$old_name eq [$master getName]} {
    continue
  }
  set old [$db findMaster $old_name]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]
      || [pin_shapes $old] ne [pin_shapes $master]} {
    error "$name: $old_name and [$master getName] differ in size or pin shapes"
  }
  incr swapped
}
puts "eco: $swapped cells swapped to another threshold voltage"

# REPORTS
report_design_area
report_cell_mix
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
