source flow/common.tcl
source flow/top/net_names.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# ROUTE REPAIR ON THE ROUTED DATABASE
# The detailed route stops with a few markers that its last iterations no
# longer remove (run T6: 91 after five iterations, 79 of them M6 spacing of
# the clock trunk's double-spaced nets to the reserved-track obstructions).
# Each round reads the markers of the route before it, takes the non-default
# rule off every net that has a marker against an obstruction, removes the
# wires of every signal net that a marker names, and routes those nets again
# from their kept guides around the routed rest. The reserved-track and margin
# obstructions are in the database from the earlier stages.
read_db $::env(IN_DB)
set block [ord::get_db_block]

proc marker_nets {report} {
  set nets {}
  set obstructed {}
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    set names [regexp -all -inline {net:(\S+)} $sources]
    foreach {match name} $names {
      if {$name in {VDD VSS}} {
        continue
      }
      lappend nets $name
      if {[string match *obstruction* $sources]} {
        lappend obstructed $name
      }
    }
  }
  close $file
  return [list [lsort -unique $nets] [lsort -unique $obstructed]]
}

proc count_markers {report} {
  set file [open $report r]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set report $::env(IN_DRC)
set markers [count_markers $report]
puts "route repair: $markers markers from the route before"
set_routing_layers -signal M2-M7
for {set round 1} {$markers > 0 && $round <= $::env(ROUNDS)} {incr round} {
  lassign [marker_nets $report] nets obstructed
  if {[llength $nets] == 0} {
    error "route repair: $markers markers name no signal net in $report"
  }
  set dropped 0
  foreach name $obstructed {
    set net [$block findNet $name]
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr dropped
    }
  }
  set released 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: net $name of $report is not in the database"
    }
    if {[llength [$net getGuides]] == 0} {
      error "route repair: net $name has no guides to route from"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "route repair round $round: $released nets lose their wires, $dropped lose the non-default rule: [join $nets { }]"
  set report $out_dir/5_3_route_fix_drc_$round.rpt
  detailed_route -output_drc $report -verbose 1
  set markers [count_markers $report]
  puts "route repair round $round: $markers markers"
}
file copy -force $report $out_dir/5_3_route_fix_drc.rpt

check_antennas
report_design_area
rename_colliding_nets
write_db $::env(OUT_DB)
if {$markers > 0} {
  puts "route repair: $markers markers remain"
}
