proc give_up {reason} {
  global label
  puts "FAIL $label: $reason"
  exit 1
}

# Odb escapes brackets in names and Verilog escapes whole names, so both
# forms are compared without backslashes.
proc plain {name} {
  return [string map {\\ {}} [string trim $name]]
}

# CHAIN REPORTS
# A report holds a header line a chain (chain BIT scan_in[BIT] scan_out[BIT]
# length N inverted 0|1) followed by its flops from scan_in to scan_out.
proc read_report {path} {
  if {![file isfile $path]} {
    give_up "cannot run, $path is missing"
  }
  set file [open $path r]
  set chains [dict create]
  set bit -1
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+length\s+(\d+)\s+inverted\s+([01])\s*$} \
           $line -> bit in out length inverted]} {
      if {$in != $bit || $out != $bit} {
        give_up "$path: chain $bit runs from scan_in\[$in\] to scan_out\[$out\]"
      }
      if {[dict exists $chains $bit]} {
        give_up "$path: chain $bit is listed twice"
      }
      dict set chains $bit [dict create length $length inverted $inverted members {}]
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> member] && $bit >= 0} {
      dict with chains $bit {
        lappend members [plain $member]
      }
    } else {
      give_up "$path: line not understood: $line"
    }
  }
  close $file
  dict for {bit chain} $chains {
    set count [llength [dict get $chain members]]
    set length [dict get $chain length]
    if {$count != $length} {
      give_up "$path: chain $bit has length $length but $count flops"
    }
    if {[dict get $chain inverted] != $length % 2} {
      give_up "$path: chain $bit of $length flops is reported with inverted [dict get $chain inverted]"
    }
  }
  return $chains
}
