source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_timing_libraries SS $top_macros
read_liberty $::env(PART_VIEWS)/osd_part_ss.lib
read_db $out_dir/3_1_global_place.odb
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.2

# M6 and M7 carry the wires across the SRAM columns and over the
# partitions, and the M6 track grid already leaves out the reserved tracks,
# so the router holds back only a tenth of them.
set_global_routing_layer_adjustment M6-M7 0.1

# SCAN ENABLE TREE
# The sinks are cut by location into clusters of at most 40 pins, each with a
# leaf buffer at its centre. Groups of up to eight then share a branch buffer,
# level by level, until eight or fewer are left for the root beside the pin.
# Leaves and their nets are dont_touch, or repair would rebuild them as one
# long chain of large buffers. The branch nets cross up to the die's height,
# so repair adds their repeaters.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc drive {items master name x y} {
  global db block
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
}

set leaves {}
foreach cluster [bisect $sinks 40] {
  lappend leaves [drive $cluster BUFx8_ASAP7_75t_L scan_enable_leaf_[llength $leaves] {*}[centre $cluster]]
}

set level 0
set drivers $leaves
while {[llength $drivers] > 8} {
  set branches {}
  foreach group [bisect $drivers 8] {
    lappend branches [drive $group BUFx12_ASAP7_75t_L scan_enable_branch_${level}_[llength $branches] {*}[centre $group]]
  }
  set drivers $branches
  incr level
}

set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set root_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
set root_y [expr {[[$pin getBBox] yMin] - round(2.0 * $dbu)}]
set root [drive $drivers BUFx16f_ASAP7_75t_L scan_enable_root $root_x $root_y]
[lindex $root 0] connect $scan_enable
global_connect
foreach leaf $leaves {
  set inst [[lindex $leaf 0] getInst]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
puts "scan_en tree: [llength $sinks] pins, [llength $leaves] leaves, $level branch levels"

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer 0]

# REPAIR
# The scan_en branches are repaired for slew and capacitance with the port
# free, since repair_design leaves a constant net unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# REPORTS
estimate_parasitics -placement
report_design_area
report_cell_mix
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out_dir/3_place_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/3_place_hold.rpt
report_critical_paths $out_dir/3_place_paths.rpt 10 -path_group core_clk
puts [exec cat $out_dir/3_place_paths.rpt]

# SPINE UTILIZATION
# Cells between the partition columns over the spine's free area, which is the
# spine less its SRAMs and their halos.
set spine_left 1e12
set spine_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "osd_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_left [expr {min($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {max($spine_right, [$box xMin])}]
  }
}
set core [$block getCoreArea]
set free 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {max([$box xMin], $spine_left)}]
  set right [expr {min([$box xMax], $spine_right)}]
  if {$right > $left} {
    set free [expr {$free + double($right - $left) * [$box dy]}]
  }
}
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x > $spine_left && $x < $spine_right} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
puts [format "spine: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" \
  [expr {$cells / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100 * $cells / $free}]]

write_db $out_dir/3_place.odb

# ROUTABILITY
# A global route of the placed cells gives the overflow and where it lies. It
# is not kept.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $out_dir/3_place_congestion.rpt

# SCAN ENABLE PATHS
report_scan_enable constraints/osd_top_shift.sdc
