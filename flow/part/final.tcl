source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)

# ROUTED SETUP REPAIR
# Setup paths that miss by a few picoseconds on the routed parasitics swap
# their LVT logic cells for SLVT twins of the same footprint and pins, which
# needs no new routing. Registers and clock cells keep their flavour.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
keep_sorter_slack
set setup_margin 5
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set path_ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {[llength $path_ends] == 0} {
    break
  }
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^([A-Z].*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDFH|ICG|DFF)} $master] || \
          [regexp {^(clkbuf|clkload|delaybuf)} [get_name $cell]]} {
        continue
      }
      set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
      if {[llength $twin] > 0} {
        replace_cell $cell [lindex $twin 0]
        incr swapped
      }
    }
  }
}
puts "routed setup repair: $swapped cells swapped to SLVT"
report_worst_slack -max
report_worst_slack -min

# FILL
# Plain fillers only, in the Vt flavour of their neighbours, because decap
# cells added after routing can break the spacing to the wires above them.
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
# The routing obstructions go before the database is written. The floorplan
# check then holds the routed wires to the reserved tracks.
free_reserved_tracks

# HAND-OFF FILES
# The database, DEF and netlist are written before any extraction, which
# drops the router's patches.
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out_dir/6_final_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/6_final_hold.rpt
report_critical_paths $out_dir/6_final_paths.rpt 5 -path_group core_clk
puts [exec cat $out_dir/6_final_paths.rpt]
report_critical_paths $out_dir/6_final_late_change.rpt 3 -path_group late_change
puts [exec cat $out_dir/6_final_late_change.rpt]
