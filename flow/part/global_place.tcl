source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_timing_libraries SS $part_macros
read_db $out_dir/2_3_pdn.odb
read_constraints $::env(SDC)
check_constraints
keep_sorter_slack

# The flow leaves scan_en free, which the functional SDC holds at 0, so its
# paths to every SE pin and clock gate are timed, and the shift paths get
# repaired with the functional ones. It is timed from the clock edge at the
# functional period, which is tighter than its shift budget (5 ns of 10 ns).
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The timing-driven placer keeps the buffers of its own repair, which would
# chain scan_en before the placement stage builds its tree.
[[ord::get_db_block] findNet scan_en] setDoNotTouch 1
global_placement -timing_driven -density 0.60

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out_dir/3_1_global_place.odb
