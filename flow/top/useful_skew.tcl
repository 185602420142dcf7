# USEFUL SKEW
# On the routed top of run T9 most failing paths at SS lost 80 to 150 ps to
# clock skew: they end at registers of the ungated tree, which are clocked
# first. A failing endpoint whose register launches with room to spare gets
# its clock through delay buffers, one at a time, while skew_margin stays on
# the paths that it launches. Hold is repaired afterwards.
#
# Moving the late clock gates to the parent of their leaf buffer was tried in
# run T10 and left out: the parent nets were routed again with 150 to 260 ps
# of slew, and no gate was clocked earlier.

proc worst_setup {args} {
  set slack 1e3
  foreach path_end [find_timing_paths -path_delay max {*}$args -group_path_count 1] {
    set slack [ps [$path_end slack]]
  }
  return $slack
}

# Output ports have no clock of their own to move.
proc failing_endpoints {} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    if {![get_property [$path_end pin] is_port]} {
      lappend found [get_full_name [$path_end pin]]
    }
  }
  return $found
}

proc is_clock_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

proc is_register {cell} {
  return [regexp {^(SDFH|DFF)} [get_property $cell ref_name]]
}

# The registers that a cell clocks: a gate's registers, or the register itself.
proc clocked_registers {cell} {
  if {![is_clock_gate $cell]} {
    return $cell
  }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name==GCLK"]]
  return [get_cells -of_objects [get_pins -of_objects $net -filter "direction==input"]]
}

proc launch_slack {cell} {
  return [worst_setup -through [get_pins -of_objects [clocked_registers $cell] -filter "direction==output"]]
}

# The buffers are placed by a procedure of its own, so that its variables
# stay apart from those of the round that calls it.
proc apply_useful_skew {} {
  set skew_margin 20.0
  set skew_stage 25.0
  set skew_cell BUFx2_ASAP7_75t_L
  set skew_delays 6

  set delays [dict create]
  for {set pass 0} {$pass < $skew_delays} {incr pass} {
    set inserted 0
    foreach end_name [failing_endpoints] {
      set cell [get_cells -of_objects [get_pins $end_name]]
      if {!([is_register $cell] || [is_clock_gate $cell])} {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $delays $name] && [dict get $delays $name] > $pass} {
        continue
      }
      set launch [launch_slack $cell]
      if {$launch < $skew_margin + $skew_stage} {
        continue
      }
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
      lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
      set label useful_skew_${pass}_$inserted
      insert_buffer -buffer_cell $skew_cell -load_pins [get_full_name $clock_pin] -buffer_name $label \
        -net_name $label -location [list [microns $x] [microns $y]]
      dict incr delays $name
      incr inserted
    }
    puts "useful skew: pass $pass, $inserted delay buffers"
    if {$inserted == 0} {
      break
    }
  }
  puts "useful skew: [dict size $delays] cells clocked later"
  report_worst_slack -max
  report_tns
}
