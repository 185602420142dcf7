source flow/common.tcl
source flow/eco/state.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)
write_state $::env(ROUND_STATE)
set start [read_state $::env(ROUND_STATE)]

read_eco_constraints

# ROUTED PARASITICS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}

# INCREMENTAL ROUTING
global_route -start_incremental

# REPAIR
# The routed ECO is repaired where it misses, with the hold margin of the
# frozen flow. Buffers stay, so no routed net loses a cell. Pin swaps are
# left out, because a swap onto a scan_en branch stops the repair on its
# dont_touch net (ODB-0372).
report_worst_slack -max
report_worst_slack -min
report_tns
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 12 -skip_buffer_removal

legalize_changed $start
release_changed_nets $start
global_route -end_incremental -congestion_report_file $out_dir/[file rootname [file tail $::env(OUT_DB)]]_congestion.rpt

# REPORTS
report_design_area
report_cell_mix
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT_DB)
