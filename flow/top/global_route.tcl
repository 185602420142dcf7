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

# M6 and M7 carry the wires across the SRAM columns and over the
# partitions, and the M6 track grid already leaves out the reserved tracks,
# so the router holds back only a tenth of them.
set_global_routing_layer_adjustment M6-M7 0.1

# MARGIN BLOCKAGES
# West and east of the partitions' spine-facing edges, the die edges and the
# channels between pairs have no rows, but M2 to M5 there are free to the
# router. Run T5's router sent clock and signal nets through them, one clock
# leaf 101 um up the die edge on M3. They are blocked on those layers, and the
# side channels, where the partition pins are, stay open. The final stage
# removes the blockages.
set block [ord::get_db_block]
set die [$block getDieArea]
set west_edge [$die xMin]
set east_edge [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "osd_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
foreach layer {M2 M3 M4 M5} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] $west_edge [$die yMax]
  odb::dbObstruction_create $block $tech_layer $east_edge [$die yMin] [$die xMax] [$die yMax]
}

# GLOBAL ROUTE
# Each clock net whose non-default rule the router drops starts its congestion
# passes again, so the debug level logs the overflow after every pass, and a
# report is written every fifth pass, to judge a run that stops converging.
# Overflow is allowed so that the database and its last report are kept.
# Layers are chosen by resistance and the most critical tenth of the nets goes
# first, because long nets on M2 and M3 cost up to 1.2 ns in run T5.
set_debug_level GRT congestionIterations 1
global_route -allow_congestion -congestion_iterations 20 -congestion_report_iter_step 5 -verbose \
  -critical_nets_percentage 10 -resistance_aware \
  -congestion_report_file $out_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# No repair follows here. Hold repair on global-route parasitics reroutes
# each changed net and had not finished its first pass after 20 minutes at
# this size, so hold is repaired after the tree only.

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing to
# repair. It runs to prove that.
check_antennas

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_cell_mix
report_clock_skew
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes SS -fields {fanout capacitance slew} -digits 1 > $out_dir/5_1_grt_setup.rpt
report_checks -path_delay min -scenes FF -digits 1 > $out_dir/5_1_grt_hold.rpt
report_critical_paths $out_dir/5_1_grt_paths.rpt 10 -path_group core_clk -scenes SS
puts [exec cat $out_dir/5_1_grt_paths.rpt]

write_db $::env(OUT_DB)
