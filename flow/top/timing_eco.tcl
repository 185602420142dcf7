source flow/common.tcl
source flow/eco/state.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $top_macros
read_liberty -corner SS $::env(PART_VIEWS)/osd_part_ss.lib
read_liberty -corner FF $::env(PART_VIEWS)/osd_part_ff.lib
read_db $::env(IN_DB)
set block [ord::get_db_block]
write_state $out_dir/5_5_timing_eco.state
set start [read_state $out_dir/5_5_timing_eco.state]
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ROUTED PARASITICS
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Setup at SS and hold at SS and FF on the extracted routes, with the router
# in its incremental mode. Setup is repaired by sizing and threshold swaps
# alone: with buffering and cloning as well, the first pass on the worst path
# had not ended after 19 minutes and 33 GB (run T7), on the grower's d2f_faults
# nets, which the rebuffering failed on a thousand times. Buffers stay, so
# that no routed net loses a cell, and pin swaps are left out as in the repair
# on the global routes.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
global_route -start_incremental

# TIE CELLS
# Synthesis leaves one tie-low cell for the whole top, and its net reached
# about 360 constant pins across the die with 4.1 ns of slew (run T7). Every
# constant pin gets a tie cell of its own.
foreach tie [list $tie_low $tie_high] {
  set tie_library [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
  repair_tie_fanout -separation 5 $tie_library/[join $tie /]
}

# DISTANT CLOCK SINKS
# The tree builder left a register 77 um from its leaf buffer, with 65 ps of
# clock slew at TT against 60 (run T7). A register clock pin farther than
# 40 um from its leaf buffer moves to the nearest leaf buffer of the same
# tree, which arrives within a few picoseconds of it.
set dbu [$block getDbUnitsPerMicron]
proc pin_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc distance {a b} {
  global dbu
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]] && [pin_driver $net] ne ""} {
    lappend leaves $net
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set driver [pin_driver $net]
  if {![string match clknet_leaf_* [$net getName]] || [distance $clock_pin $driver] <= 40} {
    continue
  }
  set tree [regsub {^clknet_leaf_[0-9]+_} [$net getName] {}]
  set nearest ""
  set best 40
  foreach leaf $leaves {
    if {[regsub {^clknet_leaf_[0-9]+_} [$leaf getName] {}] eq $tree} {
      set reach [distance $clock_pin [pin_driver $leaf]]
      if {$reach < $best} {
        set best $reach
        set nearest $leaf
      }
    }
  }
  if {$nearest eq ""} {
    puts "timing eco: [$inst getName] is [format %.1f [distance $clock_pin $driver]] um from its leaf, and no leaf is nearer"
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $nearest
  puts "timing eco: [$inst getName] from [$net getName] to [$nearest getName], [format %.1f $best] um"
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes $::env(SETUP_PASSES) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min
report_tns

# PLACEMENT AND ROUTING
# Only new and resized cells move, and only their nets are routed again.
legalize_changed $start
release_changed_nets $start
global_route -end_incremental
set_routing_layers -signal M2-M7
detailed_route -output_drc $out_dir/5_5_timing_eco_drc.rpt -verbose 1
check_antennas
report_design_area
report_cell_mix
write_db $::env(OUT_DB)
