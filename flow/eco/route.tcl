source flow/common.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)
set block [ord::get_db_block]

# WIRES
# After a repair every net loses its wires and keeps its guides, so that the
# route starts clean and follows the global route that was repaired against.
# In run E2 the incremental global route of the repair had stripped the wires
# of about 9,000 nets, and a detailed route around the kept wires stayed above
# 8,000 violations after five iterations.
if {[info exists ::env(RELEASE_WIRES)]} {
  source flow/eco/state.tcl
  puts "route: [release_nets [$block getNets]] nets lose their wires"
}

# DETAILED ROUTE
# Nets without wires are routed from their guides, and the router repairs
# what it finds around them in the routed nets. A routed net can lose its pin
# access next to the new cells and stop the router (DRT-1231). Such nets lose
# their wires too, and the route runs again, up to three times.
# Pins that stopped an earlier run can be named in ROUTE_RELEASE.
proc release_pin {pin} {
  global block
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 $slash-1]]
  set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
  puts "route: net [$net getName] of $pin loses its wires"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

if {[info exists ::env(ROUTE_RELEASE)]} {
  foreach pin [split [string trim $::env(ROUTE_RELEASE)]] {
    release_pin $pin
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
for {set attempt 1} {1} {incr attempt} {
  tee -variable messages {catch {detailed_route -output_drc $::env(DRC_REPORT) -verbose 1} ::failure}
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $messages]
  if {$::failure eq "" || [llength $pins] == 0 || $attempt == 3} {
    break
  }
  foreach {match pin} $pins {
    release_pin $pin
  }
}
if {$::failure ne ""} {
  error "detailed route failed: $::failure"
}

check_antennas
report_design_area
write_db $::env(OUT_DB)
