set level $::env(SCAN_LEVEL)
set netlists $::env(SCAN_NETLISTS)
set out_dir $::env(SCAN_OUT)
set label [expr {[info exists ::env(SCAN_LABEL)] ? $::env(SCAN_LABEL) : "scan-sim $level"}]

source [file join [file dirname [info script]] chain_report.tcl]

# NETLISTS
# For each module: its scan flops, its SRAM macros and its instances of
# other modules in the files.
set module_flops [dict create]
set module_macros [dict create]
set instances {}
foreach path $netlists {
  if {![file isfile $path]} {
    give_up "cannot run, $path is missing"
  }
  set file [open $path r]
  set module ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
      set module [plain $module]
      dict set module_flops $module {}
      dict set module_macros $module {}
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> type name]} {
      continue
    }
    if {[string match SDFH* $type]} {
      dict lappend module_flops $module [plain $name]
    } elseif {[string match fakeram* $type]} {
      dict lappend module_macros $module $name
    } elseif {![string match *_ASAP7_75t_* $type] && $type ni {module input output inout wire reg assign}} {
      lappend instances [list $module [plain $type] $name]
    }
  }
  close $file
}
if {![dict exists $module_flops $level]} {
  give_up "cannot run, no module $level in $netlists"
}

# Paths from the top to every macro, and the flop count over the hierarchy
proc walk {module path} {
  global module_flops module_macros instances
  set macros [lmap macro [dict get $module_macros $module] {string cat $path. $macro " "}]
  set flops [llength [dict get $module_flops $module]]
  foreach instance $instances {
    lassign $instance parent type name
    if {$parent eq $module && [dict exists $module_flops $type]} {
      lassign [walk $type "$path.$name "] inner_flops inner_macros
      incr flops $inner_flops
      lappend macros {*}$inner_macros
    }
  }
  return [list $flops $macros]
}
lassign [walk $level dut] flop_count macro_paths

# EXPECTED CHAINS
# At the top, partition p owns ports 16p to 16p+15 and repeats the partition's
# chains. The top's own chains follow.
proc members {chains} {
  return [concat {*}[lmap bit [dict keys $chains] {dict get $chains $bit members}]]
}

proc absent {names flops} {
  set known [dict create]
  foreach flop $flops {
    dict set known $flop 1
  }
  set result {}
  foreach name $names {
    if {![dict exists $known $name]} {
      lappend result $name
    }
  }
  return $result
}

set part_chains [read_report $::env(SCAN_PART_CHAINS)]
if {![dict exists $module_flops osd_part]} {
  give_up "cannot run, no module osd_part in $netlists"
}
set missing [absent [members $part_chains] [dict get $module_flops osd_part]]
set chained [members $part_chains]
set lengths {}
if {$level eq "osd_part"} {
  set port_bits 16
  for {set bit 0} {$bit < $port_bits} {incr bit} {
    if {![dict exists $part_chains $bit]} {
      give_up "no chain on scan_out\[$bit\]"
    }
    lappend lengths [dict get $part_chains $bit length]
  }
} else {
  set port_bits 176
  set top_chains [read_report $::env(SCAN_TOP_CHAINS)]
  for {set bit 0} {$bit < $port_bits} {incr bit} {
    if {$bit < 128} {
      set chain [dict get $part_chains [expr {$bit % 16}]]
    } elseif {[dict exists $top_chains $bit]} {
      set chain [dict get $top_chains $bit]
    } else {
      give_up "no top chain on scan_out\[$bit\]"
    }
    lappend lengths [dict get $chain length]
  }
  lappend missing {*}[absent [members $top_chains] [dict get $module_flops osd_top]]
  lappend chained {*}[members $top_chains]
}
if {[llength $lengths] != $port_bits || [dict size $part_chains] != 16} {
  give_up "the partition report holds [dict size $part_chains] chains, not 16"
}

# Every chained flop exists once, and every scan flop is on a chain
if {[llength $missing] > 0} {
  give_up "[llength $missing] chained flops are not scan flops of the netlist: [lrange $missing 0 2]"
}
if {[llength [lsort -unique $chained]] != [llength $chained]} {
  give_up "a flop is on two chains or twice on one"
}
set total [tcl::mathop::+ {*}$lengths]
if {$total != $flop_count} {
  give_up "the chains hold $total flops but the netlist has $flop_count scan flops"
}

# BENCH INPUTS
file mkdir $out_dir
set file [open $out_dir/chains.hex w]
foreach length $lengths {
  puts $file [format %x $length]
}
close $file

set file [open $out_dir/scan_macros.svh w]
puts $file "localparam int MACROS = [llength $macro_paths];"
puts $file "wire \[[expr {max([llength $macro_paths], 1) - 1}]:0\] macro_enable;"
if {[llength $macro_paths] == 0} {
  puts $file "assign macro_enable = 1'b0;"
}
set index 0
foreach path $macro_paths {
  puts $file "assign macro_enable\[$index\] = $path.ce_in;"
  incr index
}
close $file
puts "$label: $port_bits chains with $flop_count scan flops and [llength $macro_paths] SRAMs in $netlists"
