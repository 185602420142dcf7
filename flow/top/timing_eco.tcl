source flow/common.tcl
source flow/eco/state.tcl
source flow/top/useful_skew.tcl
source $platform_dir/liberty_suppressions.tcl
set name [file rootname $::env(OUT_DB)]
set keep_places [expr {[info exists ::env(KEEP_PLACES)] && $::env(KEEP_PLACES)}]
set second_round [expr {[info exists ::env(SECOND_ROUND)] && $::env(SECOND_ROUND)}]
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $top_macros
read_liberty -corner SS $::env(PART_VIEWS)/osd_part_ss.lib
read_liberty -corner FF $::env(PART_VIEWS)/osd_part_ff.lib
read_db $::env(IN_DB)
set block [ord::get_db_block]

# FINAL LAYOUT
# The ECO top starts from the frozen top's final layout, whose fillers go so
# that new cells find room. The final stage fills again.
if {$keep_places} {
  remove_fillers
}

# RESERVED M6 TRACKS
# The global router counts each reserved-track obstruction as blocking the
# tracks beside it, and run T8's round, routed with them in place, put its new
# nets on M2 to M5 (one of 110 um with 545 ps of wire). They are taken out
# here, as in the global route stage, and the route stage draws them again.
# The frozen top's final layout has none.
free_reserved_tracks
write_state $name.state
set start [read_state $name.state]
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# INCREMENTAL ROUTING
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
global_route -start_incremental

# TIE CELLS
# Synthesis leaves one tie-low cell for the whole top, and its net reached
# about 360 constant pins across the die with 4.1 ns of slew (run T7). Every
# constant pin gets a tie cell of its own. The repair replaces every tie
# cell, so it is left out where the layout's cells must stay, and where each
# tie cell already drives one pin, as in a second round.
set shared_ties 0
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 2} {
        incr shared_ties
      }
    }
  }
}
if {!$keep_places && $shared_ties > 0} {
  foreach tie [list $tie_low $tie_high] {
    set tie_library [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
    repair_tie_fanout -separation 5 $tie_library/[join $tie /]
  }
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

# SCAN ENABLE PORT
# Behind repair's chain the port drove four slew buffers and 17 scan-enable
# pins across the die itself (run T11). One buffer beside the port takes them
# all. Behind the tree it drives only its port buffer.
set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if {[$block findInst scan_enable_port] eq "NULL" && $port_loads > 1} {
  set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_enable_port \
    -net_name scan_enable_port_net \
    -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                 [expr {[$port_box yMin] / double($dbu) - 2.0}]]
}

# ROUTED PARASITICS
# Nets keep their extracted parasitics. A net that the round makes or changes
# has no extraction until it is routed, so it gets a placement estimate
# instead. Run T7's round timed such nets as bare pins and sized its slew
# buffers for them (BUFx2 driving 80 um). The estimate comes after the edits
# above, which the estimator does not follow.
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns

# PARTITION INPUTS
# Flat timing found hold into the partitions 15 to 16 ps worse than their
# timing views give at FF (run T7, with the frozen and with the ECO
# partition), so their clock pins take 20 ps more hold uncertainty here.
set_clock_uncertainty -hold 28 [get_pins u_part_*/core_clk]

# PARTITION OUTPUTS
# A view's clock-to-output arcs are written with the partition's late derate
# (1.05), and the top derates them early (0.95) on top of that, so the top
# reads hold out of the partitions 14 to 15 ps better at FF than flat timing
# does. In run T13, u_part_w1/ret_data[0] reached
# u_stage_outer_w1.u_return.spare_data[0] at 414.3 ps here and at 399.5 ps
# flat, for +10.9 ps of hold against -3.0 ps. With VIEW_EARLY_DERATE set, the
# views' cells take an early derate of 0.95 / 1.05 before each hold repair, so
# that their arcs carry the early derate once. On run T13's final layout that
# read -0.1 ps on the same path; the 3 ps left to flat timing come from the
# view's single table, written for the late case. Setup is not changed, since
# no view lies on a clock path.
proc view_early_derate {} {
  if {![info exists ::env(VIEW_EARLY_DERATE)] || !$::env(VIEW_EARLY_DERATE)} {
    return
  }
  set views [get_lib_cells */osd_part]
  if {[llength $views] != 2} {
    error "expected a view at SS and at FF, found [llength $views]"
  }
  set_timing_derate -early -cell_delay [expr {0.95 / 1.05}] $views
  puts "timing eco: the partition views take an early derate of 0.95 / 1.05"
}

# PARTITION CLOCK PINS
# The routes from two pair taps to their partition clock pins run through
# every layer from M2 to M6, and u_part_w2 saw a 265 ps clock edge (run T9),
# which slows its clock-to-output arcs and its own tree. Routed again in run
# T10, they came out the same. In a second round a partition clock pin with
# more than 50 ps of slew at SS gets a buffer beside it, so that the long
# wire ends at the buffer's input.
if {$second_round} {
  foreach pin [get_pins u_part_*/core_clk] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > 50} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set label [get_name [get_cells -of_objects $pin]]_clock_pin
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_full_name $pin] -buffer_name $label \
        -net_name $label -location [list [microns $x] [microns $y]]
      puts "timing eco: [get_full_name $pin] has [format %.1f $slew] ps of slew, buffer $label"
    }
  }
  apply_useful_skew
}

# SLEW AND CAPACITANCE REPAIR
# Once extracted parasitics are read, the resizer builds each net's tree from
# its global route, and in run T16's last round the shift-mode repair found
# nets whose incremental global route reached one load (RSZ-0074), though
# their wires join every pin. On that error the repair runs again on
# placement estimates, and the extracted parasitics are read back after it.
proc repair_design_around_routes {} {
  if {![catch {tee -quiet -variable repair_text {repair_design -slew_margin 10 -cap_margin 10}} message]} {
    puts $repair_text
    return
  }
  puts $repair_text
  if {![string match "*RSZ-0074*" $repair_text]} {
    error $message
  }
  puts "timing eco: repair stopped on a net without a global route tree, and runs again on placement estimates"
  estimate_parasitics -placement
  repair_design -slew_margin 10 -cap_margin 10
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(SPEF)
  }
}

# REPAIR
# Setup at SS and hold at SS and FF. Setup is repaired by sizing and threshold
# swaps alone: with buffering and cloning as well, the first pass on the worst
# path had not ended after 19 minutes and 33 GB (run T7), on the grower's
# d2f_faults nets, which the rebuffering failed on a thousand times. Buffers
# stay, so that no routed net loses a cell, and pin swaps are left out as in
# the repair on the global routes. On the frozen top with the ECO partition's
# views, no cell of the frozen layout may go, so threshold swaps, sizing up
# and new buffers repair it.
if {$keep_places} {
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes $::env(SETUP_PASSES) \
    -sequence vt_swap,sizeup,buffer
} else {
  repair_design_around_routes
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes $::env(SETUP_PASSES) \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}

# SIZE CHANGES
# Run E6 took every resized cell back to its frozen width, so that no frozen
# cell moved, and four scan_out ports stayed up to 42.8 ps short in func mode.
# The ECO partition's clock-to-scan_out arcs are up to 80 ps slower than the
# frozen partition's, and the top's part of these paths starts on a BUFx3.
# A cell that the repair sizes up now keeps its size and goes to the nearest
# free place, while every other frozen cell stays.
if {$keep_places} {
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start inst $name]
        && [[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [lindex [dict get $start inst $name] 0]] getWidth]} {
      incr resized
    }
  }
  puts "timing eco: $resized frozen cells resized"
}

# FAILING PATHS
# Sizing and threshold swaps left u_grower.column_allocating 135 ps short in
# run T11, with about a hundred of the cells and registers on its failing
# paths still LVT. In a second round every cell on the 200 worst failing
# paths takes its SLVT twin, which has the same footprint. Clock gates and
# the clock tree keep theirs, since each of them sets the clock of many
# registers.
#
# The round times the nets of the cells that it resizes on placement
# estimates, and the last round of run T13 reached +5.1 ps on them, which
# came out -15.2 ps routed, on a path whose launching register and four of
# its gates were still LVT. That round and the ECO top's pass CONE_MARGIN=20,
# so that paths within 20 ps of failing take SLVT too.
if {$second_round} {
  set cone_margin [expr {[info exists ::env(CONE_MARGIN)] ? $::env(CONE_MARGIN) : 0}]
  set cone [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 200 \
                      -unique_paths_to_endpoint -slack_max $cone_margin] {
    foreach pin [[$path_end path] pins] {
      set cell [$pin instance]
      set cell_name [get_full_name $cell]
      if {$cell_name ne "" && [llength [get_property $pin clocks]] == 0} {
        dict set cone $cell_name $cell
      }
    }
  }
  set swapped 0
  dict for {cell_name cell} $cone {
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]
        || [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
      continue
    }
    replace_cell $cell ${base}_ASAP7_75t_SL
    incr swapped
  }
  puts "timing eco: $swapped cells on failing paths take their SLVT twins"
  report_worst_slack -max
}

# HOLD
view_early_derate
repair_timing -hold -hold_margin 10 -skip_buffer_removal
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 1 -format end -to [get_cells u_part_*]

# SHIFT MODE
# scan_en is timed only at the shift period, and its nearest pins see it
# before the late registers' clock edge. Hold is therefore repaired in shift
# as well.
# The session stays in shift mode.
unset_case_analysis [get_ports scan_en]
read_constraints $::env(SHIFT_SDC)

# With scan_en constant, func mode gives its nets no slew, and run T11 kept
# nine pins at up to 359 ps, among them clock-gate test enables 190 um from
# the scan_en buffer that drives them. A second round repairs slew in shift
# mode too. The ECO top's round leaves this to the frozen top, whose cells
# may not change size.
if {$second_round && !$keep_places} {
  repair_design_around_routes

  # The resizer judges a net by its placement estimate, so routed nets whose
  # detours give their far pins a slow edge stay as they are (seven pins over
  # 320 ps in the first attempt of this round). Each pin still over its limit
  # gets a BUFx4 halfway between its driver and itself, or, where the driver's
  # own pin is over, between the driver and its loads.
  tee -quiet -variable slew_report {report_check_types -max_slew -violators}
  set far_loads [dict create]
  set driver_pins [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> cell_name pin_name]} {
      continue
    }
    set pin [get_pins -of_objects [sta::find_instance $cell_name] -filter "lib_pin_name==$pin_name"]
    set net [get_nets -of_objects $pin]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [[$db_pin getNet] isDoNotTouch]} {
      puts "timing eco: $cell_name/$pin_name is over its slew limit on dont_touch net [get_full_name $net]"
      continue
    }
    set driver_pin [get_pins -of_objects $net -filter "direction==output"]
    set driver [get_full_name $driver_pin]
    if {$driver eq ""} {
      puts "timing eco: $cell_name/$pin_name is over its slew limit on a net without a driving cell"
      continue
    }
    dict set driver_pins $driver $driver_pin
    if {[get_property $pin direction] eq "output"} {
      dict set far_loads $driver [get_pins -of_objects $net -filter "direction==input"]
    } else {
      dict lappend far_loads $driver $pin
    }
  }
  set repeaters 0
  dict for {driver loads} $far_loads {
    set loads [lsort -unique $loads]
    lassign [[sta::sta_to_db_pin [dict get $driver_pins $driver]] getAvgXY] found x y
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found pin_x pin_y
      set load_x [expr {$load_x + $pin_x / double([llength $loads])}]
      set load_y [expr {$load_y + $pin_y / double([llength $loads])}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name slew_repeater_$repeaters \
      -net_name slew_repeater_$repeaters \
      -location [list [microns [expr {($x + $load_x) / 2}]] [microns [expr {($y + $load_y) / 2}]]]
    puts "timing eco: $driver drives [llength $loads] far pins through slew_repeater_$repeaters"
    incr repeaters
  }
}
view_early_derate
repair_timing -hold -hold_margin 10 -skip_buffer_removal
report_worst_slack -min
report_checks -path_delay min -group_path_count 1 -format end -from [get_ports scan_en]

# PLACEMENT AND GLOBAL ROUTE
# Only new and resized cells move, and only their nets are routed again. New
# cells keep a site free on each side, so that they are not packed against
# the pins of the cells beside them. Without it, the first attempt of this
# round stopped in the router's third iteration on a register's D pin that
# had no access point (DRT-1231).
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start inst [$inst getName]]} {
    lappend new_cells [sta::find_instance [$inst getName]]
  }
}
set_placement_padding -instances $new_cells -left 1 -right 1
set kept {}
if {$keep_places} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start inst $name] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster [lindex [dict get $start inst $name] 0]] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
}
legalize_changed $start
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
release_changed_nets $start
global_route -end_incremental -resistance_aware

# NEW NETS BY LAYER
# Guide length of the nets that new cells drive, by layer, and those of them
# longer than 40 um that have less than half their guides on M6 and M7.
set layer_length [dict create]
set low_nets 0
foreach inst [$block getInsts] {
  if {[dict exists $start inst [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set total 0.0
    set upper 0.0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
      set layer [[$guide getLayer] getName]
      if {![dict exists $layer_length $layer]} {
        dict set layer_length $layer 0.0
      }
      dict set layer_length $layer [expr {[dict get $layer_length $layer] + $length}]
      set total [expr {$total + $length}]
      if {$layer in {M6 M7}} {
        set upper [expr {$upper + $length}]
      }
    }
    if {$total > 40 && $upper < $total / 2} {
      incr low_nets
      puts "timing eco: new net [$net getName] [format %.0f $total] um of guides, [format %.0f $upper] um on M6 and M7"
    }
  }
}
foreach layer [lsort [dict keys $layer_length]] {
  puts "timing eco: new nets' guides on $layer [format %.0f [dict get $layer_length $layer]] um"
}
puts "timing eco: new nets over 40 um mostly below M6: $low_nets"

report_design_area
report_cell_mix
write_db $::env(OUT_DB)
