source flow/common.tcl
source flow/eco/state.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set stage [file rootname [file tail $::env(OUT_DB)]]
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)
set block [ord::get_db_block]
read_eco_constraints

# WIRES
# The patch changes about 8,800 of the partition's nets. The global router
# counts the old wires as blockages, which took 40% of the M2 and M3 capacity
# and kept it in its congestion passes for over half an hour, so every signal
# and clock net loses its wires and the whole partition is routed again.
puts "eco: [release_nets [$block getNets]] nets lose their wires"

# CLOCK SPACING
# The clock tree's nets carry the tree builder's double-spacing rule. With
# overflow left, the global router drops that rule from one net at a time and
# starts its congestion passes again, once for each net (18 rounds and 70
# minutes in run E1), so the rule is taken off before routing.
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "eco: $relaxed nets lose their non-default rule"

# GLOBAL ROUTE
# Overflow is allowed, so that the stage always ends with its congestion
# report, and the detailed router takes what is left. The widened compares'
# inputs cross the sorter, and their detours cost up to 500 ps of wire delay
# in M2 and M3, so the most critical tenth of the nets is routed first and
# layers are chosen by resistance (overflow 72 to 27, WNS -382 to -266 ps at
# SS in run E2). Timing is repaired in a stage of its own, on these routes.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -verbose \
  -critical_nets_percentage 10 -resistance_aware -congestion_report_file $out_dir/${stage}_congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_cell_mix
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out_dir/${stage}_setup.rpt
report_critical_paths $out_dir/${stage}_paths.rpt 5 -path_group core_clk
puts [exec cat $out_dir/${stage}_paths.rpt]

write_db $::env(OUT_DB)
