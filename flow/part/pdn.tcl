source flow/common.tcl
read_db $::env(IN_DB)

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1/M2 rails and M5 straps here, M6 straps below. The M5 pairs are twice as
# dense as the platform's, because the thin M6 straps carry less and the
# partition's share of the drop is 1%.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The fakeram supplies are M4 bars across the whole macro, each joined by one
# V4 cut wherever an M5 strap crosses it. A pair every 0.96 um puts a strap of
# each net within half a micrometre of any point on a bar, and gives every
# M6 strap over the SRAM a V5 cut on each of them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $part_macros \
  -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 STRAPS AND SUPPLY PINS
# Any M6 strap wider than one track covers or crowds the top's reserved track
# beside it, so the straps are single minimum-width wires on the partition's
# own tracks: VDD and VSS on the two free tracks of every sixth triple. pdngen
# neither snaps to this track grid nor builds vias onto 0.032 um straps, so the
# straps, their VIA56 cuts to every M5 strap of the same net and the supply pins
# are drawn here. The straps are the pins that the top joins from M7.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set die [$block getDieArea]
set core [$block getCoreArea]
set half_width [expr {round(0.016 * $dbu)}]
set via_reach [expr {round(0.027 * $dbu)}]
set strap_pitch [expr {round(1.152 * $dbu)}]

foreach net_name {VDD VSS} track {0.080 0.144} {
  set net [$block findNet $net_name]
  set strap_rows {}
  for {set y [expr {round($track * $dbu)}]} {$y + $via_reach <= [$core yMax]} {incr y $strap_pitch} {
    if {$y - $via_reach >= [$core yMin]} {
      lappend strap_rows $y
    }
  }

  set m5_boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend m5_boxes $box
      }
    }
  }

  set wire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach y $strap_rows {
    odb::dbSBox_create $wire $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}] STRIPE
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
    $pin setPlacementStatus FIRM
    set cuts 0
    foreach box $m5_boxes {
      if {[$box yMin] <= $y - $via_reach && [$box yMax] >= $y + $via_reach} {
        odb::dbSBox_create $wire $via [expr {([$box xMin] + [$box xMax]) / 2}] $y STRIPE
        incr cuts
      }
    }
    if {$cuts == 0} {
      error "$net_name strap at y = [expr {double($y) / $dbu}] um reaches no M5 strap"
    }
  }
}

# CHECKS
# The grid, taps and SRAMs must reach the M6 pins. Standard cells are not
# placed yet, so the check leaves them to the placement stage.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT_DB)
