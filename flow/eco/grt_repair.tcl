source flow/common.tcl
source flow/eco/state.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set stage [file rootname [file tail $::env(OUT_DB)]]
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)
write_state $::env(ROUND_STATE)
set start [read_state $::env(ROUND_STATE)]
read_eco_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# On global-route parasitics, with the router in its incremental mode so that
# only the changed nets are routed again. The detailed route of run E2 read
# 47 ps worse at SS than its global route, so setup is repaired to a margin.
# Pin swaps are left out, because a swap onto a scan_en branch stops the
# repair on its dont_touch net (ODB-0372).
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 12 -skip_buffer_removal
legalize_changed $start
global_route -end_incremental -congestion_report_file $out_dir/${stage}_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_cell_mix
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out_dir/${stage}_setup.rpt

write_db $::env(OUT_DB)
