source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)

# FILL
# Plain fillers in both flavours, as in the frozen final stage.
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# RESERVED M6 TRACKS
free_reserved_tracks

# HAND-OFF FILES
# Written before extraction, which drops the router's patches.
write_db $::env(OUT_DB)
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v

# EXTRACTION
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# REPORTS
# The sign-off constraints, without the frozen flow's hold on the sorter's
# compare paths, which the ECO spends.
set ::clock_tree_built 1
read_constraints $::env(SDC)
report_design_area
report_cell_mix
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out_dir/6_final_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/6_final_hold.rpt
report_critical_paths $out_dir/6_final_paths.rpt 5 -path_group core_clk
puts [exec cat $out_dir/6_final_paths.rpt]
