# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# CELL LIBRARIES
# LVT comes first because flops, ties and the clock tree take the first
# flavour. SLVT is allowed for logic and is held to 28% of the cells.
set vt_flavours {L SL}

proc cell_libraries {corner flavour} {
  global lib_dir
  set vt [dict get {L LVT SL SLVT} $flavour]
  return [list \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz]
}

# MACROS
# The fakeram views are typical only (0.7 V, 25 C), so every corner reads the
# same file and the SDC derates them by 10%.
set part_macros {fakeram_32x46 fakeram7_64x28}
set top_macros {fakeram7_2048x39 fakeram_256x128 fakeram7_256x32}

proc macro_lefs {macros} {
  global lef_dir
  return [lmap macro $macros {file join $lef_dir $macro.lef}]
}

proc macro_libraries {macros} {
  global lib_dir
  return [lmap macro $macros {file join $lib_dir $macro.lib}]
}

# DONT USE
# Flops without a scan twin stay out, so that every register can be swapped
# for its SDFH twin after the floorplan.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*
}

set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# LAYERS
# The partition routes up to M6 and leaves every third M6 track, at
# y = 0.016 + 0.192 k from its origin, to the top.
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M4
set reserved_track_offset 0.016
set reserved_track_pitch 0.192

# PAIR GRID
# Partition height plus channel is a multiple of 8.64 um, partition width a
# multiple of 1.728 um, and the channel between pairs is 16 rows.
set pair_grid 8.64
set width_grid 1.728
set pair_channel 4.32

# OPENROAD SESSION
# The standard cells are read first, so the session's units are ps and fF.
proc read_physical_libraries {macros} {
  global tech_lef cell_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
  }
}

proc read_timing_libraries {corner macros} {
  global vt_flavours
  foreach flavour $vt_flavours {
    foreach lib [cell_libraries $corner $flavour] {
      read_liberty $lib
    }
  }
  foreach lib [macro_libraries $macros] {
    read_liberty $lib
  }
}

# From the clock tree on, hold is repaired at the fast corner with the slow
# one loaded beside it.
proc read_corner_libraries {corners macros} {
  global vt_flavours
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $vt_flavours {
      foreach lib [cell_libraries $corner $flavour] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib [macro_libraries $macros] {
      read_liberty -corner $corner $lib
    }
  }
}

# Constraints are read with every STA warning fatal, so a name that matches
# nothing stops the stage instead of leaving a path untimed.
proc read_constraints {sdc} {
  tee -quiet -variable messages [list read_sdc $sdc]
  puts -nonewline $messages
  set warnings [regexp -all -inline -line {^\[WARNING STA-.*$} $messages]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings reading $sdc:\n[join $warnings \n]"
  }
}

# Every endpoint must be clocked and constrained.
proc check_constraints {} {
  tee -quiet -variable messages {check_setup -verbose}
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "check_setup reports problems"
  }
}

# TIMING REPORTS
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The worst paths with distinct startpoints, with their logic depth in cells.
proc report_critical_paths {file count args} {
  set report [open $file w]
  puts $report [format "%-8s %-6s %-50s %s" slack depth startpoint endpoint]
  set starts {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args] {
    set start [get_full_name [[[$path_end path] start_path] pin]]
    if {[dict exists $starts $start] || [dict size $starts] == $count} {
      continue
    }
    dict set starts $start 1
    set pins [[$path_end path] pins]
    set cells {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[string first / $name] >= 0} {
        dict set cells [string range $name 0 [string last / $name]-1] 1
      }
    }
    set end [get_full_name [lindex $pins 0]]
    set registers [expr {[string first / $start] >= 0 ? 2 : 1}]
    set depth [expr {max(0, [dict size $cells] - $registers)}]
    puts $report [format "%-8s %-6d %-50s %s" [ps [$path_end slack]] $depth $start $end]
  }
  close $report
}

# LOCATION CLUSTERS
# Items are {object x y}. They are cut in halves across their longer side
# until each part holds at most limit items.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# Paths from scan_en at the shift period, as the shift constraints time them.
# The session stays in shift mode afterwards.
proc report_scan_enable {sdc} {
  unset_case_analysis [get_ports scan_en]
  read_constraints $sdc
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -path_delay $delay] 0]
    puts [format "scan_en in shift, %s: slack %s ps, arrival %s ps at %s" $delay [ps [$path slack]] \
      [ps [$path data_arrival_time]] [get_full_name [$path pin]]]
  }
}

# LATE CHANGE ALLOWANCE
# The tie-break change widens every sorter compare to the fault index. A trial
# synthesis of the patched sorter added 2,976 cells, 336.4 um2 and 203.3 ps on
# the compare paths at SS.
set late_change_area 336.4
set late_change_delay 203.3

# Sorter cells keep free sites on their right in every legalisation, so the
# change finds room beside the compares that it widens: the trial's area with
# 10% for sizing, shared over the sorter's cells.
proc keep_sorter_room {} {
  global late_change_area
  set cells [get_cells u_sorter/*]
  set site_area [expr {0.054 * 0.27}]
  set sites [expr {int(ceil(1.1 * $late_change_area / $site_area / [llength $cells]))}]
  set_placement_padding -right $sites -instances $cells
  return $sites
}

# Paths from the compare inputs (entry registers and the loader's column
# registers) to the rank, order and earlier registers are held to the period
# less the change's delay, so the frozen database keeps that slack at SS. The
# exception tightens the flow only, and the sign-off constraints keep the full
# period.
proc keep_sorter_slack {} {
  global late_change_delay
  set period [get_property [get_clocks core_clk] period]
  set starts [get_cells {u_sorter/entry_fault[*]* u_sorter/entry_reliability[*]*
    u_loader/column_a_fault[*]* u_loader/column_a_reliability[*]*
    u_loader/column_b_fault[*]* u_loader/column_b_reliability[*]*}]
  set ends [get_cells {u_sorter/entry_rank[*]* u_sorter/order_rank[*]* u_sorter/earlier_a[*]*
    u_sorter/earlier_b[*]* u_sorter/order_fault[*]*}]
  set_max_delay [expr {$period - $late_change_delay}] -from $starts -to $ends
  group_path -name late_change -from $starts -to $ends
}

proc report_cell_mix {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells %d, slvt %d (%.1f%%, limit 28%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
}

# DATABASE HELPERS
# The floorplan scripts set block and dbu before calling these.
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc instances_of {master_name} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# RESERVED M6 TRACKS
# A wire-wide routing obstruction on each reserved track across the die, and
# their removal before the database is handed off.
proc block_reserved_tracks {} {
  global reserved_track_offset reserved_track_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set m6 [[ord::get_db_tech] findLayer M6]
  set half_width [expr {round(0.016 * $dbu)}]
  set pitch [expr {round($reserved_track_pitch * $dbu)}]
  for {set y [expr {round($reserved_track_offset * $dbu)}]} {$y < [$die yMax]} {incr y $pitch} {
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_width}] \
      [$die xMax] [expr {$y + $half_width}]
  }
}

proc free_reserved_tracks {} {
  set block [ord::get_db_block]
  set m6 [[ord::get_db_tech] findLayer M6]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m6} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

