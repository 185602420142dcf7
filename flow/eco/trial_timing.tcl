source flow/common.tcl

# SS LIBRARIES AND NETLIST
# Synthesized netlist with ideal clocks and no wire load, for a quick look at
# the sorter's compare paths before any placement.
read_timing_libraries SS $part_macros
read_verilog $::env(NETLIST)
link_design osd_part
read_sdc $::env(SDC)

# SORTER COMPARE PATHS
# Each compare takes a new column from the loader's beat registers and a held
# entry from the sorter's entry registers. Through the compare, the paths end
# at the earlier registers and, through the rank increment, at the rank
# registers. The worst path of the whole sorter is listed beside them.
set compare_inputs [get_cells {u_loader/column_a_* u_loader/column_b_* u_sorter/entry_fault* u_sorter/entry_reliability*}]
set report [open $::env(REPORT) w]
puts $report [format "%-20s %10s %9s %6s  %s" paths arrival_ps slack_ps depth "startpoint -> endpoint"]
foreach {group from to} {
  compare_to_earlier compare u_sorter/earlier_*
  compare_to_rank    compare u_sorter/entry_rank*
  sorter             any     u_sorter/*
} {
  set from_args {}
  if {$from eq "compare"} {
    set from_args [list -from $compare_inputs]
  }
  set path_end [lindex [find_timing_paths -path_delay max {*}$from_args \
    -to [get_pins -of_objects [get_cells $to] -filter "direction == input"] -group_path_count 1] 0]
  set pins [[$path_end path] pins]
  set cells {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      dict set cells [string range $name 0 [string last / $name]-1] 1
    }
  }
  set start [get_full_name [[[$path_end path] start_path] pin]]
  puts $report [format "%-20s %10s %9s %6d  %s -> %s" $group [ps [$path_end data_arrival_time]] \
    [ps [$path_end slack]] [expr {[dict size $cells] - 2}] $start [get_full_name [lindex $pins 0]]]
}
close $report
puts [exec cat $::env(REPORT)]
report_checks -path_delay max -from $compare_inputs \
  -to [get_pins -of_objects [get_cells u_sorter/entry_rank*] -filter "direction == input"] \
  -fields {fanout capacitance slew} -digits 1
