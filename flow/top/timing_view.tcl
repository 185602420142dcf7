source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set corner [string toupper $::env(VIEW_CORNER)]

# One corner a session, as for the partition's views, with the partition's
# view of the same corner.
read_timing_libraries $corner $top_macros
read_liberty $::env(PART_LIB)
read_db $::env(IN_DB)
read_spef $::env(SPEF)

# The SDC is the top's own without its driving cell, which write_timing_model
# would count into every arc. scan_en stays free, so the scan ports get their
# arcs as well.
set ::clock_tree_built 1
read_constraints $::env(SDC)
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name osd_top_$::env(VIEW_CORNER) -cell_name osd_top $::env(OUT_LIB)
report_clock_latency -include_internal_latency
