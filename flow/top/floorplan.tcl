source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set design osd_top
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)

read_physical_libraries $top_macros
read_lef $::env(PART_VIEWS)/osd_part.lef
read_timing_libraries SS $top_macros
read_verilog $out_dir/synth.v
link_design $design

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Four pairs of partitions flank the spine, pair 0 at the north end. The pair
# pitch is the partition height plus the channel, a multiple of 8.64 um, and
# the pairs start 8.64 um above the die's origin, so every partition keeps the
# top's rows and reserved M6 tracks. Partitions sit 5.184 um (three width
# grids) from the spine, a plain channel, and 1.728 um from the die edge.
set partition [$db findMaster osd_part]
set part_width [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]
set pair_pitch [expr {$part_height + $pair_channel}]
if {abs($pair_pitch / $pair_grid - round($pair_pitch / $pair_grid)) > 1e-6} {
  error "pair pitch $pair_pitch um is off the $pair_grid um grid"
}

set pairs 4
set edge 1.728
set side_channel 5.184

# The spine is 62 width grids. At 52 it had 19,900 um2 of rows between the
# partition columns, which the top's 12,600 um2 of placed cells would fill to
# 63%, and a centre strip of 17 um for the grower. The ten extra grids go to
# the centre strip and take the placed figure to 46%.
set spine_width 107.136
set south_margin 8.64
set north_margin 8.64
set width [expr {2 * ($edge + $part_width + $side_channel) + $spine_width}]
set height [expr {$south_margin + $pairs * $pair_pitch - $pair_channel + $north_margin}]
set margin 0.54

initialize_floorplan -die_area "0 0 $width $height" -site $site \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# TRACKS
# The top leaves the same third of the M6 tracks free across the whole die,
# for the neighbouring subsystems' east-west syndrome buses.
source $platform_dir/openRoad/make_tracks.tcl
set m6 [$tech findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
foreach step {1 2} {
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_pitch $reserved_track_pitch \
    -y_offset [expr {$reserved_track_offset + $step * 0.064}]
}

# PARTITIONS
# Pins face the spine: east copies as drawn (R0), west copies mirrored (MY).
set spine_west [expr {$edge + $part_width + $side_channel}]
set spine_east [expr {$spine_west + $spine_width}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set y [expr {$south_margin + ($pairs - 1 - $pair) * $pair_pitch}]
  place_macro -macro_name u_part_w$pair -location [list $edge $y] -orientation MY -exact
  place_macro -macro_name u_part_e$pair -location [list [expr {$spine_east + $side_channel}] $y] \
    -orientation R0 -exact
}

# ROWS
# Rows are cut back to the spine. The placer put thousands of cells in the
# rows over the partition columns (die edges, channels between pairs and the
# margins beyond the spine), far from their logic, and their wires made much
# of a trial route's overflow.
set spine_left [expr {round($spine_west * $dbu)}]
set spine_right [expr {round($spine_east * $dbu)}]
foreach row [$block getRows] {
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  lassign [$row getOrigin] x y
  set first [expr {$x + int(ceil(double($spine_left - $x) / $site_width)) * $site_width}]
  set last [expr {$x + int(floor(double($spine_right - $x) / $site_width)) * $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $first $y $orient HORIZONTAL \
    [expr {($last - $first) / $site_width}] $site_width
}

# SPINE SRAMS
# From west to east: the west edge strip with the west spine stages, the
# reliability and cluster-table column (pins west, toward that strip), the
# fault-to-detector column (pins east), the centre strip with the grower,
# arbiter, dispatcher and syndrome register, the detector-to-fault column
# (pins west) and the east edge strip. The fakeram pins are on the left edge
# as drawn, so pins east means mirrored (MY).
# The SRAMs block M1 to M4, and the wires between the centre strip and the
# edge strips cross the columns at mid-height, where the dispatcher sits. A
# trial route with closed columns overflowed there, so the reliability column
# is shifted north to open a channel at mid-height, and the detector-to-fault
# SRAMs stand 12.96 um apart with their middle channel at mid-height. The
# fault-to-detector column starts one 256x32 SRAM height and a halo above
# 4.32 um, so that its two SRAMs leave a channel of at least 12.96 um near
# mid-height, and the rows below it take logic.
set strip 8.64
set halo 2.16
set middle [expr {$height / 2}]

# Stacks a column from north to south, centred at the given height.
proc place_column {insts left right orientation gap centre} {
  global block
  set stack [expr {-$gap}]
  foreach name $insts {
    set stack [expr {$stack + [microns [[[$block findInst $name] getMaster] getHeight]] + $gap}]
  }
  set y [snap [expr {$centre + $stack / 2}] 2.16]
  foreach name $insts {
    set master [[$block findInst $name] getMaster]
    set x $left
    if {$orientation eq "MY"} {
      set x [expr {floor(($right - [microns [$master getWidth]]) / 0.432) * 0.432}]
    }
    set y [expr {floor(($y - [microns [$master getHeight]]) / 2.16) * 2.16}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set y [expr {$y - $gap}]
  }
}

proc width_of {master_name} {
  global db
  return [microns [[$db findMaster $master_name] getWidth]]
}

set reliability [lsearch -all -inline [instances_of fakeram_256x128] u_rel_*]
set cluster_table [lsearch -all -inline [instances_of fakeram_256x128] u_collector*]
set detector_to_fault [lsearch -all -inline [instances_of fakeram_256x128] u_d2f_*]
set fault_to_detector [instances_of fakeram7_2048x39]

set left [snap [expr {$spine_west + $strip}] 0.432]
set right [expr {$left + [width_of fakeram_256x128]}]
set channel 21.6
set shift [expr {([microns [[$db findMaster fakeram_256x128] getHeight]] + $channel) / 2}]
place_column [concat $reliability $cluster_table] $left $right R0 $channel [expr {$middle + $shift}]
set left [snap [expr {$right + $halo}] 0.432]
set right [expr {$left + [width_of fakeram7_2048x39]}]
set south_foot [expr {4.32 + [microns [[$db findMaster fakeram7_256x32] getHeight]]}]
set column_gap 12.96
set south_base [snap [expr {$south_foot + $halo}] 2.16]
set north_base [snap [expr {$south_base + [microns [[$db findMaster fakeram7_2048x39] getHeight]] + $column_gap}] 2.16]
foreach {name y} [list [lindex $fault_to_detector 1] $south_base [lindex $fault_to_detector 0] $north_base] {
  place_macro -macro_name $name -location [list $left $y] -orientation MY -exact
}
set left [snap [expr {$spine_east - $strip - [width_of fakeram_256x128]}] 0.432]
place_column $detector_to_fault $left [expr {$left + [width_of fakeram_256x128]}] R0 12.96 $middle

# PORTS
# The input stream and the clock enter at the north end of the spine, the
# corrections leave at the south end. Each partition's scan chains take their
# top ports at the end of the spine nearer to it, and the top's own chains
# are split between the two ends.
proc ports {args} {
  global block
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc place_row {pins edge left right} {
  global height
  set pitch [expr {min(0.192, floor(($right - $left) / [llength $pins] / 0.048) * 0.048)}]
  if {$pitch < 0.096} {
    error "[llength $pins] pins do not fit on the $edge edge between x = $left and $right"
  }
  set x [expr {($left + $right - [llength $pins] * $pitch) / 2}]
  set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
  set y [expr {$edge eq "north" ? $height - 0.096 : 0.096}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

set north_scan {}
set south_scan {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set first [expr {32 * $pair}]
  set chains [concat [bits scan_in $first [expr {$first + 31}]] [bits scan_out $first [expr {$first + 31}]]]
  if {$pair < $pairs / 2} {
    lappend north_scan {*}$chains
  } else {
    lappend south_scan {*}$chains
  }
}
lappend north_scan {*}[bits scan_in 128 151] {*}[bits scan_out 128 151]
lappend south_scan {*}[bits scan_in 152 175] {*}[bits scan_out 152 175]

set north [concat [ports in_valid in_ready in_last in_data*] [ports core_clk rst_n scan_en] $north_scan]
set south [concat [ports out_valid out_ready out_last out_data*] $south_scan]
place_row $north north $spine_west $spine_east
place_row $south south $spine_west $spine_east

# TAPS AND KEEP-OUTS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

report_design_area
write_db $out_dir/2_1_floorplan.odb
