source flow/common.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# RESERVED M6 TRACKS
# As in the partition's floorplan check: no M6 shape of the top within one
# spacing (0.032 um) of a reserved track's 0.032 um wire.
set offset [expr {round($reserved_track_offset * $dbu)}]
set pitch [expr {round($reserved_track_pitch * $dbu)}]
set clearance [expr {round(0.048 * $dbu)}]

proc crosses_reserved {y1 y2} {
  global offset pitch clearance
  set k [expr {int(floor(double($y1 - $clearance - $offset) / $pitch)) + 1}]
  set track [expr {$offset + $k * $pitch}]
  return [expr {$track - $clearance < $y2}]
}

proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  return [lmap box [$via getBoxes] {
    list [$box getTechLayer] [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]
  }]
}

set blocking {}

# Routed wires, with the M6 enclosure of every via that lands on M6
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set boxes [via_boxes $shape]
      } else {
        set boxes [list [list [$shape getTechLayer] [$shape yMin] [$shape yMax]]]
      }
      foreach box $boxes {
        lassign $box layer y1 y2
        if {$layer eq $m6 && [crosses_reserved $y1 $y2]} {
          lappend blocking "[$net getName] at y [um $y1]"
        }
      }
    }
  }
}

# Supply straps and their vias
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $m6 && [crosses_reserved [expr {$y + [$via_box yMin]}] [expr {$y + [$via_box yMax]}]]} {
            lappend blocking "[$net getName] via at y [um $y]"
          }
        }
      } elseif {[$box getTechLayer] eq $m6 && [crosses_reserved [$box yMin] [$box yMax]]} {
        lappend blocking "[$net getName] strap at y [um [$box yMin]]"
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6 && [crosses_reserved [$box yMin] [$box yMax]]} {
        lappend blocking "pin [$bterm getName] at y [um [$box yMin]]"
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [crosses_reserved [$box yMin] [$box yMax]]} {
    lappend blocking "obstruction at y [um [$box yMin]]"
  }
}

# Cells and SRAMs, from their masters' pins and obstructions. A partition
# keeps its own reserved tracks (its floorplan check), so it must only sit
# where they fall on the top's.
set partitions 0
set masters_checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "osd_part"} {
    incr partitions
    set origin_y [lindex [$inst getOrigin] 1]
    if {[$inst getOrient] ni {R0 MY} || $origin_y % $pitch != 0} {
      lappend blocking "partition [$inst getName] at y [um $origin_y], [$inst getOrient], off the reserved track pitch"
    }
    continue
  }
  if {![$master isBlock]} {
    continue
  }
  incr masters_checked
  set transform [$inst getTransform]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $m6} {
      continue
    }
    set rect [odb::Rect]
    $box getBox $rect
    $transform apply $rect
    if {[crosses_reserved [$rect yMin] [$rect yMax]]} {
      lappend blocking "[$inst getName] ([$master getName]) at y [um [$rect yMin]]"
    }
  }
}

if {$routed_nets == 0 || $partitions != 8} {
  puts "FAIL reserved-tracks [$block getName]: $routed_nets routed nets and $partitions partitions, expected a routed top with 8"
  exit 1
}
if {[llength $blocking] > 0} {
  puts "FAIL reserved-tracks [$block getName]: [llength $blocking] conflicts with the reserved tracks [lrange $blocking 0 4]"
  exit 1
}
puts "PASS reserved-tracks [$block getName]: no M6 shape of $routed_nets routed nets, the supply straps, pins and $masters_checked SRAMs within [um $clearance] um of a reserved track centre line, and 8 partitions on the track pitch"
