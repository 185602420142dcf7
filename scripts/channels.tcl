source flow/common.tcl
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set limit $::env(CHANNEL_LIMIT)  ;# um

set partitions [instances_of osd_part]
if {[llength $partitions] == 0} {
  puts "FAIL channels [$block getName]: no instance of osd_part in $::env(CHECK_DB)"
  exit 1
}
foreach name $partitions {
  if {![[$block findInst $name] isPlaced]} {
    puts "FAIL channels [$block getName]: $name is not placed"
    exit 1
  }
}

# PLACED BOXES
# Partitions, SRAMs and logic cells. Fill, taps and endcaps stand in the
# channels' rows without closing them.
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || \
        [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# NEAREST BOX ON EACH SIDE
# A channel runs from a partition's edge to the nearest box that faces it
# over part of that edge, or else to the die edge.
proc nearest {name x1 y1 x2 y2 side} {
  global boxes die
  switch $side {
    west {set gap [expr {$x1 - [$die xMin]}]}
    east {set gap [expr {[$die xMax] - $x2}]}
    south {set gap [expr {$y1 - [$die yMin]}]}
    north {set gap [expr {[$die yMax] - $y2}]}
  }
  set facing "die edge"
  foreach box $boxes {
    lassign $box other bx1 by1 bx2 by2
    if {$side in {west east}} {
      if {$by1 >= $y2 || $by2 <= $y1} continue
      set distance [expr {$side eq "west" ? $x1 - $bx2 : $bx1 - $x2}]
    } else {
      if {$bx1 >= $x2 || $bx2 <= $x1} continue
      set distance [expr {$side eq "south" ? $y1 - $by2 : $by1 - $y2}]
    }
    if {$other ne $name && $distance >= 0 && $distance < $gap} {
      set gap $distance
      set facing $other
    }
  }
  return [list $gap $facing]
}

set widest 0.0
set widest_channel ""
set seen {}
foreach name $partitions {
  set box [[$block findInst $name] getBBox]
  foreach side {north south west east} {
    lassign [nearest $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side] gap facing
    set width [expr {double($gap) / $dbu}]
    if {$width > $widest} {
      set widest $width
      set widest_channel "$name $side to $facing"
    }
    if {[dict exists $seen "$facing $name"]} {
      continue
    }
    dict set seen "$name $facing" 1
    if {$facing ne "die edge" && $facing ni $partitions} {
      append facing " ([[[$block findInst $facing] getMaster] getName])"
    }
    puts [format "  %-10s %-6s %8.3f um to %s" $name $side $width $facing]
  }
}

puts "FIGURE widest_channel_um [format %.3f $widest]"
set verdict [expr {$widest <= $limit ? "PASS" : "FAIL"}]
puts [format "%s channels %s: widest %.3f um (%s) around %d partitions, limit %s um" $verdict \
  [$block getName] $widest $widest_channel [llength $partitions] $limit]
if {$verdict eq "FAIL"} {
  exit 1
}
