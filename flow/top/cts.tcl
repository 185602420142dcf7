source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# Setup is repaired at SS and hold at FF, with both corners in the session.
read_corner_libraries {SS FF} $top_macros
read_liberty -corner SS $::env(PART_VIEWS)/osd_part_ss.lib
read_liberty -corner FF $::env(PART_VIEWS)/osd_part_ff.lib
read_db $::env(IN_DB)
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATE COPIES
# A gate whose registers are many or spread gets a copy for each cluster of
# them, and every gate then drives its cluster without a tree. One gate with
# 2,406 registers over 380 um had a seven-level tree behind it, 410 ps later
# than its neighbours (run T5).
proc split_sinks {items limit span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $limit && $width <= $span && $height <= $span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $span] \
            [split_sinks [lrange $sorted $half end] $limit $span]]
}

# A copy's test enable joins the scan_en branch of its nearest register, since
# the gate's own branch would carry every copy across the spine.
proc nearest_scan_enable {cluster x y} {
  set best 1e18
  foreach item $cluster {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [[lindex $item 0] getInst]
    }
  }
  return [[$nearest findITerm SE] getNet]
}

set gate_registers 16
set gate_span [expr {25 * $dbu}]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach sink [$net getITerms] {
    if {[$sink getIoType] eq "INPUT"} {
      lassign [$sink getAvgXY] found x y
      lappend items [list $sink $x $y]
    }
  }
  set index 0
  foreach cluster [split_sinks $items $gate_registers $gate_span] {
    lassign [centre $cluster] x y
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      # The scan_en tree's leaf nets are dont_touch, so the flag is lifted
      # while the copy joins one.
      set enable_net [nearest_scan_enable $cluster $x $y]
      set kept [$enable_net isDoNotTouch]
      $enable_net setDoNotTouch 0
      [$copy findITerm SE] connect $enable_net
      $enable_net setDoNotTouch $kept
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      [$copy findITerm GCLK] connect $copy_net
      foreach item $cluster {
        set sink [lindex $item 0]
        $sink disconnect
        $sink connect $copy_net
      }
      incr copies
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gate copies: $copies for [llength $gates] gates"

# Every gate drives its registers without a tree, so it must be strong enough
# for 16 clock pins over 25 um. With 32 over 40 um and the x3 gate, 6,111
# clock pins had more than 60 ps of slew at SS.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# The copies load each enable net once more, so its drivers are repaired now.
estimate_parasitics -placement
repair_design
detailed_placement

# SRAM CLOCK PINS
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of their registers. Their clock pins leave the net for the tree
# and join the leaf net of the nearest register on the same clock afterwards.
set srams {}
foreach master_name $top_macros {
  foreach name [instances_of $master_name] {
    set iterm [[$block findInst $name] findITerm clk]
    set net [$iterm getNet]
    set registers {}
    foreach sink [$net getITerms] {
      if {[regexp {^(SDFH|DFF)} [[[$sink getInst] getMaster] getName]]} {
        lappend registers [$sink getInst]
      }
    }
    if {[llength $registers] == 0} {
      error "$name: no register shares its clock net [$net getName]"
    }
    $iterm disconnect
    lappend srams [list $iterm $registers]
  }
}

# The partitions' clock pins leave the net too, for a trunk of their own.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "osd_part"} {
    set iterm [$inst findITerm core_clk]
    $iterm disconnect
    lappend partition_pins $iterm
  }
}

# TREE
# Only core_clk gets a tree. The gated nets are left as they are, so each gate
# drives its registers directly and is balanced as a sink against the ungated
# registers.
repair_clock_inverters
clock_tree_synthesis -clk_nets core_clk -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

foreach sram $srams {
  lassign $sram iterm registers
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e18
  foreach register $registers {
    set box [$register getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  $iterm connect [[$nearest findITerm CLK] getNet]
  puts "[[$iterm getInst] getName]/clk on [[[$nearest findITerm CLK] getNet] getName]"
}

# Each SRAM clock pin gets a buffer of its own, because its load on a leaf net
# slowed the neighbouring registers' clock edges to 125 ps at SS.
foreach sram $srams {
  set iterm [lindex $sram 0]
  set inst [[$iterm getInst] getName]
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${inst}_clock]
  set net [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  set buffer_net [odb::dbNet_create $block ${inst}_clock]
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# PARTITION CLOCK TRUNK
# A repeater down the spine's centre at each pair, from the core_clk pin on
# the north edge, and a tap beside it that drives the pair's two clock pins.
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set pairs [dict create]
foreach iterm $partition_pins {
  set pair [string index [[$iterm getInst] getName] end]
  dict lappend pairs $pair $iterm
}
set trunk_net $port_net
foreach pair [lsort [dict keys $pairs]] {
  set pins [dict get $pairs $pair]
  set y [expr {round([tcl::mathop::+ {*}[lmap iterm $pins {lindex [$iterm getAvgXY] 2}]] / [llength $pins])}]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] part_clock_trunk$pair]
  [$repeater findITerm A] connect $trunk_net
  set trunk_net [odb::dbNet_create $block part_clock_trunk$pair]
  [$repeater findITerm Y] connect $trunk_net
  $repeater setLocation $trunk_x $y
  $repeater setPlacementStatus PLACED
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] part_clock_tap$pair]
  [$tap findITerm A] connect $trunk_net
  set tap_net [odb::dbNet_create $block part_clock_tap$pair]
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $trunk_x [expr {$y - 2 * [[$repeater getMaster] getHeight]}]
  $tap setPlacementStatus PLACED
  foreach iterm $pins {
    $iterm connect $tap_net
  }
}

detailed_placement
estimate_parasitics -placement
report_clock_skew

# POST-TREE TIMING
# Port budgets count from the registers' mean clock arrival, so the SDC is
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc report_register_arrivals {} {
  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set off 0
  foreach arrival $arrivals {
    if {abs($arrival - $mean) > 55.6} {
      incr off
    }
  }
  puts [format "clock arrival at SS: %d registers, %.1f to %.1f ps, mean %.1f ps, %d off the mean by more than 55.6 ps" \
          [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $off]
  foreach pin [get_pins u_part_*/core_clk] {
    puts [format "clock arrival at SS: %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  return $mean
}

# PARTITION CLOCK PINS
# Each partition's clock pin is delayed until its registers, at the mean
# insertion of the partition's slow view, meet the mean arrival of the top's
# registers.
set view [open $::env(PART_VIEWS)/osd_part_ss.lib]
set liberty [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $liberty -> early]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $liberty -> late]} {
  error "no clock tree path in the partition's slow view"
}
set part_insertion [expr {($early + $late) / 2}]
set delay_stage 25.0
set mean [report_register_arrivals]

# The trunk reaches the south pair about 200 ps after the north one, so the
# top's tree is delayed at its root until its registers meet that pair's.
set latest 0
foreach pin [get_pins u_part_*/core_clk] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise] + $part_insertion)}]
}
set stages [expr {int(round(($latest - $mean) / $delay_stage))}]
set tree_root ""
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "part_clock_trunk0"} {
    if {$tree_root ne ""} {
      error "core_clk drives more than the tree and the partition trunk"
    }
    set tree_root "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
for {set stage 0} {$stage < $stages} {incr stage} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $tree_root \
    -buffer_name core_clock_delay$stage -net_name core_clock_delay$stage
}
puts "$tree_root: $stages delay stages for the latest partition's registers at [format %.1f $latest] ps"
detailed_placement
estimate_parasitics -placement
set mean [report_register_arrivals]
foreach pin [get_pins u_part_*/core_clk] {
  set stages [expr {int(round(($mean - $part_insertion - [get_property $pin arrival_max_rise]) / $delay_stage))}]
  set name [get_full_name $pin]
  lassign [[$block findITerm $name] getAvgXY] found x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set label "[get_name [get_cells -of_objects $pin]]_clock_delay$stage"
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $name -buffer_name $label -net_name $label \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "$name: $stages delay stages for a target of [format %.1f [expr {$mean - $part_insertion}]] ps"
}
detailed_placement
estimate_parasitics -placement
report_register_arrivals

# Setup repair here works on the worst path only. Over all 650 failing
# endpoints it took the worst slack from -232 to -34 ps in 1,800 moves but
# ran past 15 minutes, which the schedule of a full run could not carry.
repair_timing -setup -repair_tns 0 -max_passes 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_register_arrivals
report_design_area
report_cell_mix
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes SS -fields {fanout capacitance slew} -digits 1 > $out_dir/4_cts_setup.rpt
report_checks -path_delay min -scenes FF -digits 1 > $out_dir/4_cts_hold.rpt
report_critical_paths $out_dir/4_cts_paths.rpt 10 -path_group core_clk -scenes SS
puts [exec cat $out_dir/4_cts_paths.rpt]

write_db $out_dir/4_cts.odb
