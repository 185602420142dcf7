source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_SDC} {
  if {![file readable $::env($name)]} {
    puts "FAIL clock-insertion: $name, cannot read '$::env($name)'"
    exit 1
  }
}
set extra_libs [expr {[info exists ::env(CLOCK_LIBS)] ? $::env(CLOCK_LIBS) : ""}]
set limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : ""}]  ;# ns

# DESIGN
# SS only, because a session with several corners mixes their latencies.
read_timing_libraries SS [concat $part_macros $top_macros]
foreach lib $extra_libs {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_constraints $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

set block [ord::get_db_block]
set level [$block getName]

# CLOCK PINS
# The SRAM and partition clock pins are reported apart, because the tree
# balances them against their own internal delay.
set registers {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master getName] eq "osd_part"} {
    continue
  } elseif {[$master isBlock]} {
    lappend srams $pin
  } else {
    lappend registers $pin
  }
}
set partitions [lmap name [instances_of osd_part] {get_pins $name/core_clk}]
if {[llength $registers] == 0} {
  puts "FAIL clock-insertion $level: no register clock pins"
  exit 1
}

# INSERTION
# The late arrival of the rising edge, with the SDC's derates, so the figure
# is the pessimistic one.
proc insertion {pins} {
  set times {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || ![string is double -strict [$path arrival]]} {
      puts "FAIL clock-insertion: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend times [expr {[$path arrival] * 1e9}]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Arrivals are only searched on demand.
sta::find_timing_cmd 1

foreach {label pins} [list "SRAM clock pins" $srams "partition clock pins" $partitions] {
  if {[llength $pins] > 0} {
    lassign [insertion $pins] low mean high
    puts [format "INFO clock-insertion %s: %d %s, %.3f to %.3f ns" $level [llength $pins] $label $low $high]
  }
}

lassign [insertion $registers] low mean high
set skew [expr {$high - $low}]
puts "FIGURE insertion_max_ns [format %.3f $high]"
set figures [format "%d registers, insertion min %.3f mean %.3f max %.3f ns, skew %.3f ns at SS" \
  [llength $registers] $low $mean $high $skew]
if {$limit eq ""} {
  puts "INFO clock-insertion $level: $figures, reported only"
} elseif {$high <= $limit} {
  puts "PASS clock-insertion $level: $figures, limit $limit ns"
} else {
  puts "FAIL clock-insertion $level: $figures, limit $limit ns"
  exit 1
}
