source flow/common.tcl
read_db $::env(IN_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SWAP FLOPS
# OpenROAD's own scan insertion misbehaves on ASAP7, so each DFFHQN is
# replaced by its SDFH twin under the same name. Both hold the inverted data
# on QN, so D, CLK and QN keep their nets. SE goes to scan_en. Until the chains
# are stitched after placement, SI takes the flop's own QN, which loads QN as a
# chain will and is harmless with scan_en low.
#
# The ingress's shift lock stays a plain flop, because it must keep its value
# through a shift to hold the table writes off until the next reset.
set plain_flop {^u_ingress\.after_shift(\$.*)?$}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[123])(_ASAP7_75t_.*)$} [$master getName] -> flop suffix]} {
    continue
  }
  if {[regexp $plain_flop [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $flop]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# CHECK
# Every register but the shift lock must now be a scan flop. Clock gates and
# SRAMs are the only other sequential cells.
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name] && [lsearch -exact $kept [$inst getName]] < 0} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
set locks [expr {[$block getName] eq "osd_top" ? 1 : 0}]
if {[llength $kept] != $locks} {
  error "[llength $kept] registers kept plain, expected $locks (the shift lock): $kept"
}
puts "scan: $swapped flops replaced by their scan twins, [llength $kept] kept plain: $kept"

write_db $::env(OUT_DB)
