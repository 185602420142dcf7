source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
keep_sorter_slack
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
group_path -name scan_enable -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# RESERVED M6 TRACKS
# The M6 track grid already skips every third track, but the detailed router
# may still run off-grid or widen a wire. A wire-wide obstruction on each
# reserved track keeps both routers off it, and leaves the neighbouring
# tracks at exactly the minimum spacing. The final stage removes them.
block_reserved_tracks

# GLOBAL ROUTE
global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Slew and load are repaired with 20% to spare, because detailed routing
# loads the long scan_en branches more than the global route estimates.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 12
global_route -start_incremental
keep_sorter_room
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repair.rpt
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing to
# repair. It runs to prove that.
check_antennas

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
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out_dir/5_1_grt_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/5_1_grt_hold.rpt
report_critical_paths $out_dir/5_1_grt_paths.rpt 5 -path_group core_clk
puts [exec cat $out_dir/5_1_grt_paths.rpt]

write_db $::env(OUT_DB)
