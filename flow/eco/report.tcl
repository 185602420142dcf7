source flow/common.tcl
source flow/eco/state.tcl
read_db $::env(IN_DB)

# START AND FINAL STATE
# Fillers are left out of both, because the final stage places them again.
set start [read_state $::env(START_STATE)]
write_state $::env(FINAL_STATE)
set final [read_state $::env(FINAL_STATE)]

# CELLS
set added {}
set removed {}
set resized {}
set moved {}
dict for {name cell} [dict get $final inst] {
  if {![dict exists $start inst $name]} {
    lappend added "$name [lindex $cell 0]"
    continue
  }
  lassign [dict get $start inst $name] master x y orient
  if {$master ne [lindex $cell 0]} {
    lappend resized "$name $master [lindex $cell 0]"
  }
  if {$x != [lindex $cell 1] || $y != [lindex $cell 2] || $orient ne [lindex $cell 3]} {
    lappend moved "$name $x $y [lrange $cell 1 2]"
  }
}
dict for {name cell} [dict get $start inst] {
  if {![dict exists $final inst $name]} {
    lappend removed "$name [lindex $cell 0]"
  }
}

# NETS
# A net counts as rerouted when its routing differs in shapes or length.
set rerouted {}
set new_nets 0
set removed_nets 0
dict for {name net} [dict get $final net] {
  if {![dict exists $start net $name]} {
    incr new_nets
    lappend rerouted $name
  } elseif {[lindex [dict get $start net $name] 1] ne [lindex $net 1]} {
    lappend rerouted $name
  }
}
dict for {name net} [dict get $start net] {
  if {![dict exists $final net $name]} {
    incr removed_nets
  }
}

set report [open $::env(REPORT) w]
puts $report [format "%-16s %d" cells_added [llength $added]]
puts $report [format "%-16s %d" cells_removed [llength $removed]]
puts $report [format "%-16s %d" cells_resized [llength $resized]]
puts $report [format "%-16s %d" cells_moved [llength $moved]]
puts $report [format "%-16s %d" nets_rerouted [llength $rerouted]]
puts $report [format "%-16s %d" nets_added $new_nets]
puts $report [format "%-16s %d" nets_removed $removed_nets]
foreach {title items} [list added $added removed $removed resized $resized moved $moved] {
  puts $report "\n$title:"
  foreach item [lsort $items] {
    puts $report "  $item"
  }
}
close $report
puts [exec head -n 7 $::env(REPORT)]
