source flow/common.tcl
source flow/eco/state.tcl
source $platform_dir/liberty_suppressions.tcl
set name [file rootname $::env(OUT_DB)]
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $top_macros
read_liberty -corner SS $::env(PART_VIEWS)/osd_part_ss.lib
read_liberty -corner FF $::env(PART_VIEWS)/osd_part_ff.lib
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

free_reserved_tracks
write_state $name.state
set start [read_state $name.state]

# INCREMENTAL ROUTING
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
global_route -start_incremental

# CLOCK GATE TEST ENABLES
# The clock tree stage places each clock gate at the centre of its first
# register cluster, but a gate that keeps its own test enable stays on the
# scan_en leaf of its old place. In run T18 the gates of grower rows 16 to 21
# moved about 150 um south and their SE pins came to 0.41 ns of slew on a
# leaf that the timing rounds leave alone. A gate's SE joins the leaf of its
# nearest register, as the gate copies already do, where that leaf's driver
# is nearer by more than a gate's cluster span (25 um). Closer choices are
# left as they are, so that the round reroutes few nets.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set gain [expr {25 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set enable_net [$enable getNet]
  if {$enable_net eq "NULL" || ![string match scan_enable_leaf_* [$enable_net getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best 1e18
  set nearest_net NULL
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink getIoType] ne "INPUT"} {
      continue
    }
    set register [$sink getInst]
    set register_enable [$register findITerm SE]
    if {$register_enable eq "NULL" || [$register_enable getNet] eq "NULL"} {
      continue
    }
    set d [distance $register $x $y]
    if {$d < $best} {
      set best $d
      set nearest_net [$register_enable getNet]
    }
  }
  if {$nearest_net eq "NULL" || $nearest_net eq $enable_net
      || ![string match scan_enable_leaf_* [$nearest_net getName]]} {
    continue
  }
  set old_distance [distance [driver_of $enable_net] $x $y]
  set new_distance [distance [driver_of $nearest_net] $x $y]
  if {$old_distance - $new_distance <= $gain} {
    continue
  }
  foreach net [list $enable_net $nearest_net] {
    $net setDoNotTouch 0
  }
  $enable disconnect
  $enable connect $nearest_net
  foreach net [list $enable_net $nearest_net] {
    $net setDoNotTouch 1
  }
  puts "scan enable eco: [$inst getName] SE from [$enable_net getName]\
    ([format %.0f [expr {$old_distance / double($dbu)}]] um) to [$nearest_net getName]\
    ([format %.0f [expr {$new_distance / double($dbu)}]] um)"
  incr moved
}
puts "scan enable eco: $moved clock gates move their SE"

release_changed_nets $start
global_route -end_incremental -resistance_aware

# SLEW ON GLOBAL ROUTES
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

write_db $::env(OUT_DB)
