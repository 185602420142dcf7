source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $top_macros
read_liberty -corner SS $::env(PART_VIEWS)/osd_part_ss.lib
read_liberty -corner FF $::env(PART_VIEWS)/osd_part_ff.lib
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# On global-route parasitics, setup at SS and hold at SS and FF, with the
# router in its incremental mode so that only the changed nets are routed
# again. Pin swaps are left out, because a swap onto a scan_en branch stops
# the repair on its dont_touch net (ODB-0372 in the partition's ECO).
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 0 -max_passes 20 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/5_1_repair_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_cell_mix
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes SS -fields {fanout capacitance slew} -digits 1 > $out_dir/5_1_repair_setup.rpt
report_checks -path_delay min -scenes FF -digits 1 > $out_dir/5_1_repair_hold.rpt
report_critical_paths $out_dir/5_1_repair_paths.rpt 10 -path_group core_clk -scenes SS
puts [exec cat $out_dir/5_1_repair_paths.rpt]

write_db $::env(OUT_DB)
