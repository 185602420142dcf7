# DATABASE STATE
# One line a cell (master, place, orientation) and one a signal net (its pins
# and the size of its routing), so that two databases can be compared.
proc write_state {file_name} {
  set block [ord::get_db_block]
  set file [open $file_name w]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $file [list inst [$inst getName] $master $x $y [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set wire [$net getWire]
    set routing none
    if {$wire ne "NULL"} {
      set routing [list [$wire length] [$wire getLength]]
    }
    puts $file [list net [$net getName] [lsort $pins] $routing]
  }
  close $file
}

proc read_state {file_name} {
  set state [dict create inst {} net {}]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    set kind [lindex $line 0]
    dict set state $kind [lindex $line 1] [lrange $line 2 end]
  }
  close $file
  return $state
}

# LOCKED CELLS
# Cells that are in the start state with the same master are locked, so that
# only new and resized cells move. The caller sets them PLACED again.
proc lock_unchanged {start} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start inst $name] && [lindex [dict get $start inst $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# LEGALIZATION
# With shift_gates set, the sorter's own gates and repair buffers may move
# too. The frozen placement keeps its room for the late change as padding of
# a few sites beside each sorter cell, and most new cells are wider than one
# such gap, so with every old cell locked they went to distant holes (run E2).
proc legalize_changed {start {shift_gates 0}} {
  set locked [lock_unchanged $start]
  if {$shift_gates} {
    set kept {}
    foreach inst $locked {
      if {[regexp {^u_sorter/(_[0-9]+_|place[0-9]+|rebuffer[0-9]+|hold[0-9]+)$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
      } else {
        lappend kept $inst
      }
    }
    puts "eco: [expr {[llength $locked] - [llength $kept]}] sorter gates may shift"
    set locked $kept
  }
  detailed_placement -max_displacement {60 20}
  unlock $locked
  check_placement -verbose
}

# CHANGED NETS
# Nets whose pins, or the cells on them, changed since the start state.
proc changed_nets {start} {
  set block [ord::get_db_block]
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start inst $name]} {
      dict set changed_insts $name 1
      continue
    }
    lassign [dict get $start inst $name] master x y orient
    lassign [$inst getLocation] now_x now_y
    if {$master ne [[$inst getMaster] getName] || $x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
      dict set changed_insts $name 1
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend pins $name/[[$iterm getMTerm] getName]
      if {[dict exists $changed_insts $name]} {
        set touched 1
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set name [$net getName]
    if {$touched || ![dict exists $start net $name] || [lindex [dict get $start net $name] 0] ne [lsort $pins]} {
      lappend nets $net
    }
  }
  return $nets
}

# WIRE RELEASE
# Signal and clock nets lose their wires, to be routed again. Supply nets
# keep theirs.
proc release_nets {nets} {
  set released 0
  foreach net $nets {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  return $released
}

# A changed net loses its wires and is routed again. Every other net keeps
# its routing.
proc release_changed_nets {start} {
  set nets [changed_nets $start]
  release_nets $nets
  puts "eco: [llength $nets] nets to route"
}

# CONSTRAINTS
# The functional SDC with the tree built, and scan_en timed from the mean
# register arrival in a path group of its own, as in the frozen flow.
proc read_eco_constraints {} {
  global platform_dir dont_use
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports scan_en]
  group_path -name scan_enable -from [get_ports scan_en]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}
