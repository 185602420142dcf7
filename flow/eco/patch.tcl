source flow/common.tcl
source flow/eco/state.tcl
source $platform_dir/liberty_suppressions.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_corner_libraries {SS FF} $part_macros
read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
write_state $::env(START_STATE)
set start [read_state $::env(START_STATE)]

# ROUTING SETUP
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
block_reserved_tracks
remove_fillers

# The database keeps the netlist's escaped brackets in instance names.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# NET OF A REFERENCE
# A port's input buffer drives its logic, so new loads join the buffer's
# output and the port keeps its single load.
proc reference_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    driver {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "driver $name is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "driver $name/$pin drives no net"
      }
      return $net
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
          return [[$buffer findITerm Y] getNet]
        }
      }
      return $net
    }
  }
  error "reference $reference has no net in the database"
}

proc is_kept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} [$master getName]]}]
}

# PATCH
# New cells of the changed logic, their pins, and the register, clock gate
# and SRAM pins that move to the new logic.
source $::env(PATCH)

set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
foreach entry $eco_pins {
  lassign $entry name pin reference
  [[$block findInst $name] findITerm $pin] connect [reference_net $reference]
}

set released {}
foreach entry $eco_sinks {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  lappend released [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [reference_net $reference]
}
puts "patch: [llength $new_insts] cells added, [llength $eco_sinks] register and gate pins moved"

# DEAD LOGIC
# The frozen cones that no pin reads any more, hold buffers included, are
# removed from the released nets back to the registers.
set removed {}
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released end]]
  set released [lrange $released 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    if {[is_kept $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend released [[$iterm getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $removed] cells removed"

# FIRST PLACES
# Each new cell starts at the mean of the placed cells that it connects to,
# over nets of at most 20 pins. Cells that connect only to other new cells
# wait for a later pass, and the last passes draw the new cells together.
for {set pass 0} {$pass < 12} {incr pass} {
  set waiting 0
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        set box [$other_inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count == 0} {
      incr waiting
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  if {$waiting == 0 && $pass >= 4} {
    break
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] connects to no placed cell"
  }
}

# GLOBAL PLACEMENT OF THE NEW CELLS
# The means above leave cells that join distant pins halfway between them,
# and in run E1 that doubled the wire length and overflowed the global route
# by 10,356. The placer moves only the new cells, around the locked ones, at
# a density that lets them spread beside the sorter. Legalization then lets
# the sorter's gates shift, so that the new cells land in the padding room.
set locked [lock_unchanged $start]
global_placement -skip_initial_place -skip_io -density 0.75 -pad_left 0 -pad_right 0
unlock $locked
legalize_changed $start 1

# TIMING REPAIR
# Placement parasitics for every net, because the new nets have no routes.
# Buffers that the frozen repair placed stay where they are.
read_eco_constraints

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# LEGALIZATION
# The repair's new and resized cells are legalized in turn. Routing follows
# in a stage of its own.
legalize_changed $start 1
puts "eco: [llength [changed_nets $start]] nets changed"

# REPORTS
report_design_area
report_cell_mix
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $out_dir/1_patch_setup.rpt

write_db $::env(OUT_DB)
