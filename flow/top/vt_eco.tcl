source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $top_macros
read_liberty -corner SS $::env(PART_VIEWS)/osd_part_ss.lib
read_liberty -corner FF $::env(PART_VIEWS)/osd_part_ff.lib
read_db $::env(IN_DB)
foreach corner {SS FF} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_clock_uncertainty -hold 28 [get_pins u_part_*/core_clk]
report_worst_slack -max
report_worst_slack -min
report_tns

# THRESHOLD SWAPS
# The timing rounds time the nets of the cells that they resize on placement
# estimates. Run T13's last round reached +5.1 ps on allocate_prefix[37],
# which came out -15.2 ps routed, and its path still had its launching
# register and four gates in LVT. Here the routed parasitics stay valid,
# because an SLVT twin has the footprint and pins of its LVT cell: every LVT
# cell on the worst paths that end within setup_margin of failing takes its
# twin, pass by pass, and no cell moves and no wire changes. Clock gates and
# the clock tree keep theirs.
proc slvt_twin {cell} {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]
      || [[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} {
    return ""
  }
  return ${base}_ASAP7_75t_SL
}

set setup_margin 10.0
set swap_passes 5
set swapped 0
for {set pass 0} {$pass < $swap_passes} {incr pass} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 10 \
                      -unique_paths_to_endpoint -slack_max $setup_margin] {
    foreach pin [[$path_end path] pins] {
      set cell [$pin instance]
      set cell_name [get_full_name $cell]
      if {$cell_name eq "" || [llength [get_property $pin clocks]] > 0} {
        continue
      }
      set twin [slvt_twin $cell]
      if {$twin ne ""} {
        dict set cells $cell_name [list $cell $twin]
      }
    }
  }
  if {[dict size $cells] == 0} {
    break
  }
  dict for {cell_name swap} $cells {
    replace_cell {*}$swap
    puts "vt eco: pass $pass, $cell_name to [lindex $swap 1]"
  }
  incr swapped [dict size $cells]
  report_worst_slack -max
}
puts "vt eco: $swapped cells take their SLVT twins"

# SLEW
# The ECO partition's input pins load some dispatch nets more than the frozen
# partition's, and in run E7's sign-off the INVx2 that drives
# part_disp_data[843] came out 0.5 ps over the 320 ps limit. On the ECO top
# (SLEW_MARGIN=20) the driver of every pin within that margin of the limit
# takes its SLVT twin, which drives harder on the same footprint.
if {[info exists ::env(SLEW_MARGIN)]} {
  set_max_transition [expr {320 - $::env(SLEW_MARGIN)}] [current_design]
  tee -quiet -variable slew_report {report_check_types -max_slew -violators}
  set drivers [dict create]
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> cell_name pin_name]} {
      continue
    }
    set pin [get_pins -of_objects [sta::find_instance $cell_name] -filter "lib_pin_name==$pin_name"]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set twin [slvt_twin $cell]
    if {$twin eq ""} {
      puts "vt eco: $cell_name/$pin_name is within $::env(SLEW_MARGIN) ps of its slew limit, driven by [get_full_name $driver] ([get_property $cell ref_name])"
      continue
    }
    dict set drivers [get_full_name $cell] [list $cell $twin]
  }
  dict for {cell_name swap} $drivers {
    replace_cell {*}$swap
    puts "vt eco: slew, $cell_name to [lindex $swap 1]"
  }
  puts "vt eco: [dict size $drivers] drivers of slow pins take their SLVT twins"
}

# HOLD
# Faster launching registers shorten hold paths too, so hold is checked in
# both modes before the database is written.
proc worst_hold {} {
  set slack 1e3
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [ps [$path_end slack]]
  }
  return $slack
}

report_worst_slack -max
report_worst_slack -min
report_tns
set func_hold [worst_hold]
unset_case_analysis [get_ports scan_en]
read_constraints $::env(SHIFT_SDC)
set_clock_uncertainty -hold 28 [get_pins u_part_*/core_clk]
set shift_hold [worst_hold]
puts "vt eco: worst hold $func_hold ps in func, $shift_hold ps in shift"
if {$func_hold < 0 || $shift_hold < 0} {
  error "vt eco: the swaps leave a hold miss"
}

write_db $::env(OUT_DB)
