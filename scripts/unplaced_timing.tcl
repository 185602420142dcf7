source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
foreach lib [concat [cell_libraries SS L] [cell_libraries SS SL]] {
  read_liberty $lib
}
foreach lib [macro_libraries $top_macros] {
  read_liberty $lib
}

# NETLIST
# The partition has no view here, so it links as a black box and only the top's own paths are timed.
read_verilog $::env(NETLIST)
link_design osd_top
read_sdc constraints/osd_top_func.sdc

# REPAIR
# Without placement there are no wires, so this repairs fanout, slew and capacitance only.
repair_design -pre_placement

# REPORTS
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
