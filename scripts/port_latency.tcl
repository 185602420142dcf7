source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

read_timing_libraries SS $top_macros
read_liberty $::env(PART_VIEWS)/osd_part_ss.lib
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set report [open $::env(REPORT) w]
proc say {line} {
  global report
  puts $line
  puts $report $line
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Clock pins of the registers that launch to the outputs or capture from the
# inputs of one stream, found on the timed paths.
proc port_registers {ports direction} {
  if {$direction eq "out"} {
    set paths [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1]
  }
  set clock_pins {}
  foreach path_end $paths {
    if {$direction eq "out"} {
      set pin [[[$path_end path] start_path] pin]
    } else {
      set pin [lindex [[$path_end path] pins] 0]
    }
    if {[get_property $pin is_port]} {
      continue
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $other lib_pin_name] in {CLK clk core_clk}} {
        lappend clock_pins $other
      }
    }
  }
  return [lsort -unique $clock_pins]
}

proc report_latency {label clock_pins} {
  set times {}
  foreach pin $clock_pins {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found core_clk]} {
      lappend times [lindex [dict values [dict get $found core_clk]] 0]
    }
  }
  if {[llength $times] == 0} {
    say "$label: no clocked register found"
    return
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%-28s %4d registers, latency min %s mean %s max %s ns" $label [llength $times] \
    [ns [tcl::mathfunc::min {*}$times]] [ns $mean] [ns [tcl::mathfunc::max {*}$times]]]
}

proc report_ports {label ports} {
  foreach delay {max min} {
    set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    }
    set path [lindex $paths 0]
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [lindex [[$path path] pins] 0]]
    say [format "%-28s %s slack %s ns, %s to %s" $label $delay [ns [$path slack]] $start $end]
  }
}

set outputs [get_ports {out_valid out_last out_data[*]}]
set inputs [get_ports {in_valid in_last in_data[*]}]

# FROM THE CLOCK PIN
# Read before the tree is declared built, the SDC times every port from the
# clock's edge at the core_clk pin, so the registers' insertion delay counts
# against the port's budget.
set ::clock_tree_built 0
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A routed database brings its extracted parasitics, which the second reading
# of the SDC keeps.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
say "mean register clock arrival [ns [expr {[mean_clock_arrival core_clk] * 1e-12}]] ns"
report_latency "out_* registers" [port_registers $outputs out]
report_latency "in_* registers" [port_registers $inputs in]
report_latency "partition clock pins" [get_pins u_part_*/core_clk]
report_latency "SRAM clock pins" [get_pins -hierarchical */clk]
say "timed from the core_clk pin"
report_ports "  out_* ports" $outputs
report_ports "  in_* ports" $inputs

# FROM THE MEAN ARRIVAL
# As signoff counts port budgets, from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
say "timed from the mean register arrival"
report_ports "  out_* ports" $outputs
report_ports "  in_* ports" $inputs

close $report
