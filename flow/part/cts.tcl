source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)
read_constraints $::env(SDC)
check_constraints
keep_sorter_slack

# The flow leaves scan_en free, as in placement.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell [lindex $pass_buffer 0]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the tree here and join it
# again below, beside the register leaf nearest to each pin.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}

# CLOCK TREE
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf qualifies if it clocks registers and its buffers lead back to core_clk
# without a clock gate.
proc ungated_leaf {net} {
  global clock_net
  for {set hops 0} {$hops < 32} {incr hops} {
    if {$net eq $clock_net} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if {[clocks_registers $net] && [ungated_leaf $net]} {
    set box [[[driver_of $net] getInst] getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Each SRAM gets a leaf buffer of its own, a twin of the nearest register
# leaf's buffer and fed from the same net, so that it is clocked with those
# registers and its large clock pin does not slow their edges.
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf_buffer [[driver_of [lindex $best 0]] getInst]
  set sram [$iterm getInst]
  set name [string map {/ _ . _ \\ {} [ _ ] _} [$sram getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_$name]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$x + 1000}] $y
  $buffer setPlacementStatus PLACED
  puts "[$sram getName]/[[$iterm getMTerm] getName] on [$buffer getName], beside [$leaf_buffer getName]"
}

keep_sorter_room
detailed_placement

# POST-TREE CONSTRAINTS
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again. scan_en counts from it too, or every
# SE pin would need hold repair against a clock edge at 0.
set ::clock_tree_built 1
read_constraints $::env(SDC)
keep_sorter_slack
unset_case_analysis [get_ports scan_en]
set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
group_path -name scan_enable -from [get_ports scan_en]

# REPAIR
# Hold is repaired with a margin of 12 ps, because flat timing of the whole
# chip reads hold inside the block 4 to 6 ps worse than the block alone.
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 12

keep_sorter_room
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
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
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out_dir/4_cts_setup.rpt
report_checks -path_delay min -digits 1 > $out_dir/4_cts_hold.rpt
report_critical_paths $out_dir/4_cts_paths.rpt 5 -path_group core_clk
puts [exec cat $out_dir/4_cts_paths.rpt]

write_db $::env(OUT_DB)
