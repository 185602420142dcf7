source flow/common.tcl
source flow/top/net_names.tcl
source flow/eco/state.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_timing_libraries SS $top_macros
read_liberty $::env(PART_VIEWS)/osd_part_ss.lib
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_state $out_dir/5_4_clock_eco.state
set start [read_state $out_dir/5_4_clock_eco.state]

# PARTITION CLOCK PINS ON ROUTED PARASITICS
# The tree stage sets the root delay and each partition pin's delay stages on
# placement parasitics, and on the extracted routes of run T7 the pins came
# out up to about 30 ps off their targets. Here the stages are set again from
# the extracted routes. Every pin's target is the top registers' mean arrival
# less the partition's own insertion from its slow view, as in the tree stage.
set view [open $::env(PART_VIEWS)/osd_part_ss.lib]
set liberty [read $view]
close $view
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $liberty -> early]
    || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $liberty -> late]} {
  error "no clock tree path in the partition's slow view"
}
set part_insertion [expr {($early + $late) / 2}]

proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean_register_arrival {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Delay stages that drive one another, from the first stage's input net on.
proc chain_from {net pattern} {
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# The delay stages ahead of one pin, first stage first.
proc chain_to {iterm pattern} {
  set chain {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match $pattern [$driver getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 $driver]
    set iterm [$driver findITerm A]
  }
}

# A stage leaves its loads on its input net.
proc bypass {inst} {
  global block
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]] > 0} {
    error "delay stage [$inst getName] drives a port"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# MEASUREMENT
set port_net [[$block findBTerm core_clk] getNet]
set root_chain [chain_from $port_net core_clock_*]
set root_net $port_net
if {[llength $root_chain] > 0} {
  set root_net [[[lindex $root_chain end] findITerm Y] getNet]
}
set tree_root ""
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "part_clock_trunk0"} {
    if {$tree_root ne ""} {
      error "core_clk drives more than the tree and the partition trunk"
    }
    set tree_root [pin_name $iterm]
  }
}
set root_delay 0.0
if {[llength $root_chain] > 0} {
  set root_delay [expr {[arrival $tree_root] - [arrival [pin_name [[lindex $root_chain 0] findITerm A]]]}]
}
set mean [mean_register_arrival]
set stage_count [llength $root_chain]
set chain_delay $root_delay
set pins {}
foreach pin [get_pins u_part_*/core_clk] {
  set name [get_full_name $pin]
  set iterm [$block findITerm $name]
  set chain [chain_to $iterm "[get_name [get_cells -of_objects $pin]]_clock_*"]
  set reach [arrival $name]
  if {[llength $chain] > 0} {
    set reach [arrival [pin_name [[lindex $chain 0] findITerm A]]]
    set chain_delay [expr {$chain_delay + [arrival $name] - $reach}]
    incr stage_count [llength $chain]
  }
  dict set pins $name [list $chain $reach [arrival $name]]
}
if {$stage_count == 0} {
  error "no delay stage on the clock to measure"
}
set stage_delay [expr {$chain_delay / $stage_count}]
puts [format "clock eco: register mean %.1f ps, %d root stages of %.1f ps, %.1f ps a stage over %d stages" \
        $mean [llength $root_chain] $root_delay $stage_delay $stage_count]

# STAGES
# The root keeps only the stages that the latest partition pin needs.
set unrooted [expr {$mean - $root_delay}]
set latest 0
dict for {name entry} $pins {
  set latest [expr {max($latest, [lindex $entry 1] + $part_insertion)}]
}
set root_stages [expr {max(0, int(round(($latest - $unrooted) / $stage_delay)))}]
set target [expr {$unrooted + $root_stages * $stage_delay - $part_insertion}]
puts [format "clock eco: %d root stages, register mean about %.1f ps, pin target %.1f ps" \
        $root_stages [expr {$target + $part_insertion}] $target]

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.2
set_global_routing_layer_adjustment M6-M7 0.1
global_route -start_incremental
foreach inst $root_chain {
  bypass $inst
}
for {set stage 0} {$stage < $root_stages} {incr stage} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $tree_root \
    -buffer_name core_clock_stage$stage -net_name core_clock_stage${stage}_net
}
dict for {name entry} $pins {
  lassign $entry chain reach before
  foreach inst $chain {
    bypass $inst
  }
  set stages [expr {max(0, int(round(($target - $reach) / $stage_delay)))}]
  lassign [[$block findITerm $name] getAvgXY] found x y
  set part [lindex [split $name /] 0]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $name \
      -buffer_name ${part}_clock_stage$stage -net_name ${part}_clock_stage${stage}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts [format "clock eco: %s %d stages for %.1f ps, reach %.1f ps, was %.1f ps with %d stages" \
          $name $stages $target $reach $before [llength $chain]]
}

# PLACEMENT AND ROUTING
# Only the new stages move. Every net whose pins changed loses its wires and
# is routed again around the rest.
legalize_changed $start
release_changed_nets $start
global_route -end_incremental
set_routing_layers -signal M2-M7
detailed_route -output_drc $out_dir/5_4_clock_eco_drc.rpt -verbose 1
check_antennas
report_design_area

rename_colliding_nets
write_db $::env(OUT_DB)
