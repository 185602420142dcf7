source flow/common.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set block [ord::get_db_block]

# PINS WITHOUT ACCESS
# The router can stop with DRT-1231 on a pin of a net that the round did not
# touch (run T8, twice on one register's D pin). Each pin that stopped an
# earlier attempt of this route is listed in the release file, and its net
# loses its wires as well and is routed again from its guides.
set file [open $::env(RELEASE)]
set pins [split [string trim [read $file]] "\n"]
close $file
foreach pin $pins {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name]} {
    error "timing route: cannot read pin '$pin'"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "timing route: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "timing route: [$net getName] released for $pin"
}

# RESERVED M6 TRACKS
block_reserved_tracks

# DETAILED ROUTE
set_routing_layers -signal M2-M7
detailed_route -output_drc $::env(OUT_DRC) -verbose 1
check_antennas
report_design_area
write_db $::env(OUT_DB)
