source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

# EXTRACTED TIMING
# Setup and hold of a routed ECO database at SS and FF, with the sign-off
# constraints and the functional mode.
read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)

set report [open $::env(REPORT) w]
foreach corner {SS FF} {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner] 0]
    set violating [llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $report [format "%-3s %-5s worst %8s ps, %5d violating endpoints, %s" $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [ps [$path slack]] $violating [get_full_name [$path pin]]]
  }
}
close $report
puts [exec cat $::env(REPORT)]
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
