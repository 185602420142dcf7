proc strap_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Cuts of V6 stand 0.096 um apart along a crossing, since the deck wants 45 nm
# between them and pdngen's 34 nm fail.
proc via67_cuts {wire left right y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set via67 [[ord::get_db_tech] findVia VIA67]
  set pitch [expr {round(0.096 * $dbu)}]
  set margin [expr {round(0.016 * $dbu)}]
  set centre [expr {($left + $right) / 2}]
  set reach [expr {(($right - $left) / 2 - $margin) / $pitch}]
  set cuts 0
  for {set k [expr {-$reach}]} {$k <= $reach} {incr k} {
    odb::dbSBox_create $wire $via67 [expr {$centre + $k * $pitch}] $y STRIPE
    incr cuts
  }
  return $cuts
}
