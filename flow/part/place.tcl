source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_timing_libraries SS $part_macros
read_db $out_dir/3_1_global_place.odb
read_constraints $::env(SDC)
keep_sorter_slack

# The flow leaves scan_en free, which the functional SDC holds at 0, so its
# tree to every SE pin and clock gate is timed, and the shift paths get
# repaired with the functional ones. It is timed from the clock edge at the
# functional period, which is tighter than its shift budget (5 ns of 10 ns).
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
group_path -name scan_enable -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# SCAN ENABLE TREE
# The sinks are cut by location into clusters of at most 40 pins. Every
# cluster gets a leaf buffer at its centre, groups of eight leaves share a
# branch buffer, and the root stands beside the pin.
# Buffers and nets are dont_touch, or repair would rebuild the net as one
# long chain of large buffers. A net must not share its buffer's name, or the
# parasitics file reads its nodes as that buffer's pins.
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
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

set scan_enable [$block findNet scan_en]
$scan_enable setDoNotTouch 0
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
set branches {}
foreach group [bisect $leaves 8] {
  lappend branches [drive $group BUFx12_ASAP7_75t_L scan_enable_branch_[llength $branches] {*}[centre $group]]
}
set pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set root_x [expr {[[$pin getBBox] xMax] + round(1.0 * $dbu)}]
set root_y [[$pin getBBox] yMin]
set root [drive $branches BUFx16f_ASAP7_75t_L scan_enable_root $root_x $root_y]
[lindex $root 0] connect $scan_enable
global_connect
foreach buffer [concat $leaves $branches [list $root]] {
  set inst [[lindex $buffer 0] getInst]
  $inst setDoNotTouch 1
  [[$inst findITerm Y] getNet] setDoNotTouch 1
}
$scan_enable setDoNotTouch 1
puts "scan_en tree: [llength $sinks] pins, [llength $leaves] leaves, [llength $branches] branches"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# DETAILED PLACEMENT
puts "sorter padding: [keep_sorter_room] sites"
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
report_critical_paths $out_dir/3_place_paths.rpt 5 -path_group core_clk
puts [exec cat $out_dir/3_place_paths.rpt]
report_critical_paths $out_dir/3_place_late_change.rpt 3 -path_group late_change
puts [exec cat $out_dir/3_place_late_change.rpt]

# LATE CHANGE ROOM
# Utilization counts cells, taps and SRAMs over the core, as the floorplan
# check does, and the padding is what detailed placement keeps free.
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set used 0.0
set sorter_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match u_sorter/* [$inst getName]] && ![$master isBlock]} {
    incr sorter_cells
  }
}
set padding [expr {$sorter_cells * [keep_sorter_room] * 0.054 * 0.27}]
puts [format "late change room: utilization %.1f%%, %.1f%% with the change's %.1f um2; %.1f um2 free beside %d sorter cells" \
  [expr {100 * $used / $core_area}] [expr {100 * ($used + $late_change_area) / $core_area}] $late_change_area \
  $padding $sorter_cells]

write_db $out_dir/3_place.odb

# ROUTABILITY
# A global route of the placed cells gives the overflow. It is not kept.
global_route -allow_congestion -verbose
