source flow/common.tcl
source flow/top/supply_straps.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# The route stage draws the reserved M6 tracks again.
free_reserved_tracks

# SRAM SUPPLY STRAPS
# The label SRAM gave run T11's worst static IR drop, 3.40% on VDD against the
# top's 2% share. Its VDD M7 straps lie just beside it while a VSS strap runs
# over it, so its VDD current crosses 0.032 um M6 straps to reach M7. An SRAM
# whose span holds no M7 strap of a supply gets one over each of its M5
# straps of that supply that stands at least 0.5 um clear of every M7 strap,
# with cuts onto the M6 straps below and the M8 straps above. The route stage
# then moves the signal wires that they cross.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set half_width [expr {round(0.272 * $dbu)}]
set clearance [expr {round(0.5 * $dbu)}]
set via_reach [expr {round(0.027 * $dbu)}]

# The M7 to M8 via of the core grid, for straps of the same width.
set via78 ""
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via7_8_544_* [[$box getBlockVia] getName]]} {
      set via78 [$box getBlockVia]
    }
  }
}
if {$via78 eq ""} {
  error "grid eco: the core grid has no M7 to M8 via"
}

set all_m7 [concat [strap_boxes [$block findNet VDD] $m7] [strap_boxes [$block findNet VSS] $m7]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $top_macros} {
    continue
  }
  set macro [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set covered 0
    foreach box [strap_boxes $net $m7] {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]} {
        set covered 1
      }
    }
    if {$covered} {
      continue
    }
    set wire [odb::dbSWire_create $net ROUTED]
    set straps 0
    set cuts67 0
    set cuts78 0
    foreach m5_box [strap_boxes $net $m5] {
      if {[$m5_box xMin] < [$macro xMin] || [$m5_box xMax] > [$macro xMax]
          || [$m5_box yMax] < [$macro yMin] || [$m5_box yMin] > [$macro yMax]} {
        continue
      }
      set centre [expr {([$m5_box xMin] + [$m5_box xMax]) / 2}]
      set left [expr {$centre - $half_width}]
      set right [expr {$centre + $half_width}]
      set clear 1
      foreach box $all_m7 {
        if {[$box xMin] < $right + $clearance && [$box xMax] > $left - $clearance} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
      set bottom [$m5_box yMin]
      set top [$m5_box yMax]
      odb::dbSBox_create $wire $m7 $left $bottom $right $top STRIPE
      incr straps

      foreach m6_box [strap_boxes $net $m6] {
        set y [expr {([$m6_box yMin] + [$m6_box yMax]) / 2}]
        if {[$m6_box xMin] <= $left && [$m6_box xMax] >= $right && $y - $via_reach >= $bottom && $y + $via_reach <= $top} {
          incr cuts67 [via67_cuts $wire $left $right $y]
        }
      }

      foreach m8_box [strap_boxes $net $m8] {
        if {[$m8_box xMin] > $left || [$m8_box xMax] < $right || [$m8_box yMin] < $bottom || [$m8_box yMax] > $top} {
          continue
        }
        odb::dbSBox_create $wire $via78 $centre [expr {([$m8_box yMin] + [$m8_box yMax]) / 2}] STRIPE
        incr cuts78
      }
    }
    puts "grid eco: [$inst getName] $net_name, $straps M7 straps, $cuts67 V6 cuts, $cuts78 M7 to M8 vias"
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUT_DB)
