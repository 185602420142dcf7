source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_timing_libraries SS $top_macros
read_liberty $::env(PART_VIEWS)/osd_part_ss.lib
read_db $out_dir/2_3_pdn.odb
read_constraints $::env(SDC)
check_constraints

# scan_en stays at 0, as the functional SDC holds it. It switches only in shift
# mode, whose 10 ns period its tree across the die meets with room, so its net
# is repaired for slew and capacitance only. The SI pins keep their checks.

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1

# GLOBAL PLACEMENT
# With no rows over the partition columns every cell lands in the spine, and
# at a density of 0.62 the grower's cells packed at mid-height, where a trial
# route overflowed by 59,408. A density of 0.55 spreads them over the strip.
global_placement -timing_driven -routability_driven -density 0.55

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $out_dir/3_1_global_place.odb
