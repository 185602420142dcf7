source flow/common.tcl
source flow/top/supply_straps.tcl
read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1/M2 rails and M5 straps feed the spine's cells. M7 runs over the whole die
# and joins the M6 straps of the spine and the partitions, M8 and M9 are a
# power-only mesh with a pair every 8.64 um, so that every bump finds two
# straps of its net. The M9 straps are the supply pins, under the bumps.
# Nothing of this grid lies on M6, which is drawn below.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.72 -pitch 8.64 -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M7 M8}

# The default V8 array breaks the deck's cut spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The fakeram supplies are M4 bars across the whole macro. Dense M5 straps over
# each SRAM reach every bar.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $top_macros -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.92 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 STRAPS
# The M6 straps are single minimum-width wires on the top's own tracks, VDD and
# VSS on the two free tracks of every 24th triple, in the rows of the
# partitions' supply pins. They run wherever no partition lies and end 0.5 um
# short of a partition. pdngen neither keeps off the reserved tracks nor builds
# vias onto 0.032 um straps, so the straps and their cuts are drawn here.
# Over the SRAM columns M6 is the only horizontal signal layer, so the straps
# stand 4.608 um apart, twice the earlier pitch, to leave it to the wires.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set core [$block getCoreArea]
set half_width [expr {round(0.016 * $dbu)}]
set via_reach [expr {round(0.027 * $dbu)}]
set strap_pitch [expr {round(4.608 * $dbu)}]
set clearance [expr {round(0.5 * $dbu)}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "osd_part"} {
    lappend partitions $inst
  }
}
set part_origin [[[lindex $partitions 0] getBBox] yMin]

# Free spans of one M6 row, left to right, outside every partition.
proc free_spans {y} {
  global core partitions clearance half_width
  set spans [list [list [$core xMin] [$core xMax]]]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {$y + $half_width < [$box yMin] || $y - $half_width > [$box yMax]} {
      continue
    }
    set cut_left [expr {[$box xMin] - $clearance}]
    set cut_right [expr {[$box xMax] + $clearance}]
    set kept {}
    foreach span $spans {
      lassign $span left right
      if {$right <= $cut_left || $left >= $cut_right} {
        lappend kept $span
        continue
      }
      if {$left < $cut_left} {
        lappend kept [list $left $cut_left]
      }
      if {$right > $cut_right} {
        lappend kept [list $cut_right $right]
      }
    }
    set spans $kept
  }
  return $spans
}

foreach net_name {VDD VSS} track {0.080 0.144} {
  set net [$block findNet $net_name]
  set m5_boxes [strap_boxes $net $m5]
  set m7_boxes [strap_boxes $net $m7]
  set wire [odb::dbSWire_create $net ROUTED]
  set first [expr {$part_origin + round($track * $dbu)}]
  while {$first - $strap_pitch > [$core yMin] + $via_reach} {
    incr first -$strap_pitch
  }

  set straps 0
  set cuts56 0
  set cuts67 0
  for {set y $first} {$y + $via_reach <= [$core yMax]} {incr y $strap_pitch} {
    foreach span [free_spans $y] {
      lassign $span left right
      if {$right - $left < 2 * $clearance} {
        continue
      }
      odb::dbSBox_create $wire $m6 $left [expr {$y - $half_width}] $right [expr {$y + $half_width}] STRIPE
      incr straps
      foreach box $m5_boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x > $left + $via_reach && $x < $right - $via_reach
            && [$box yMin] <= $y - $via_reach && [$box yMax] >= $y + $via_reach} {
          odb::dbSBox_create $wire $via56 $x $y STRIPE
          incr cuts56
        }
      }
      foreach box $m7_boxes {
        if {[$box xMin] >= $left && [$box xMax] <= $right
            && [$box yMin] <= $y - $via_reach && [$box yMax] >= $y + $via_reach} {
          incr cuts67 [via67_cuts $wire [$box xMin] [$box xMax] $y]
        }
      }
    }
  }

  # PARTITION SUPPLY PINS
  # Each partition pin is a full-width M6 strap, so every M7 strap of the
  # same net that crosses it drops a row of cuts onto it.
  set pins 0
  foreach inst $partitions {
    set box [$inst getBBox]
    set mterm [[$inst getMaster] findMTerm $net_name]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m6} {
          continue
        }
        set y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
        if {[$inst getOrient] eq "MY"} {
          set left [expr {[$box xMax] - [$shape xMax]}]
          set right [expr {[$box xMax] - [$shape xMin]}]
        } else {
          set left [expr {[$box xMin] + [$shape xMin]}]
          set right [expr {[$box xMin] + [$shape xMax]}]
        }
        set joined 0
        foreach strap $m7_boxes {
          if {[$strap xMin] >= $left && [$strap xMax] <= $right
              && [$strap yMin] <= $y - $via_reach && [$strap yMax] >= $y + $via_reach} {
            incr cuts67 [via67_cuts $wire [$strap xMin] [$strap xMax] $y]
            incr joined
          }
        }
        if {$joined == 0} {
          error "$net_name pin of [$inst getName] at y = [microns $y] um reaches no M7 strap"
        }
        incr pins
      }
    }
  }
  puts "$net_name: $straps M6 straps, $cuts56 V5 cuts, $cuts67 V6 cuts, $pins partition pins joined"
}

# CHECKS
# Standard cells are not placed yet, so the check leaves them to placement.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT_DB)
