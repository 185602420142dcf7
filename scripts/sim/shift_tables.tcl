set netlist $::env(SHIFT_NETLIST)
set report $::env(SHIFT_CHAINS)
set out_dir $::env(SHIFT_OUT)
set label shift-tables-gate

source [file join [file dirname [info script]] chain_report.tcl]

# REGISTERS TO LOAD
# Synthesis names the ingress's word, address and bank registers after the
# table ports that they drive, so word_address[10:8] is f2d_write_address and
# word_bank[0] is f2d_write_bank. Each entry is register, field and bit.
set wanted {}
lappend wanted [list u_ingress.d2f_valid D2F_VALID 0]
lappend wanted [list u_ingress.f2d_valid F2D_VALID 0]
lappend wanted [list {u_ingress.rel_valid[0]} REL_VALID 0]
lappend wanted [list {u_ingress.rel_valid[1]} REL_VALID 1]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend wanted [list "d2f_write_address\[$bit\]" ADDRESS $bit]
}
for {set bit 8} {$bit < 11} {incr bit} {
  lappend wanted [list "f2d_write_address\[$bit\]" ADDRESS $bit]
}
lappend wanted [list f2d_write_bank BANK 0]
lappend wanted [list {d2f_write_bank[1]} BANK 1]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend wanted [list "d2f_write_data\[$bit\]" WORD $bit]
}
lappend wanted [list {u_reset_pipe.stage[0]} RESET_STAGE 0]
lappend wanted [list top_rst_n RESET_STAGE 1]

# CHAIN POSITIONS
# Positions count from scan_in. A flop name carries the cell mapping's
# suffix ($_DFF_P_ and the like), which the register name drops.
set places [dict create]
dict for {bit chain} [read_report $report] {
  set position 0
  foreach flop [dict get $chain members] {
    set register [regsub {\$[^$]*$} $flop {}]
    if {[dict exists $places $register]} {
      dict set places $register twice
    } else {
      dict set places $register [list $bit $position $flop]
    }
    incr position
  }
}

# NETLIST
# The top's scan flops, its SRAM macros and the shift lock's output net
if {![file isfile $netlist]} {
  give_up "cannot run, $netlist is missing"
}
set file [open $netlist r]
set flops [dict create]
set macros [dict create]
set locks {}
set in_lock 0
while {[gets $file line] >= 0} {
  if {$in_lock} {
    append lock_text " " $line
    if {[string first ";" $line] >= 0} {
      lappend locks $lock_text
      set in_lock 0
    }
    continue
  }
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> type name rest]} {
    continue
  }
  if {[string match SDFH* $type]} {
    dict set flops [plain $name] 1
  } elseif {[string match fakeram* $type]} {
    dict set macros [plain $name] $type
  } elseif {[string match DFF* $type] && [regexp {^u_ingress\.after_shift(\$.*)?$} [plain $name]]} {
    set lock_text $rest
    if {[string first ";" $rest] >= 0} {
      lappend locks $lock_text
    } else {
      set in_lock 1
    }
  }
}
close $file

if {[llength $locks] != 1} {
  give_up "$netlist holds [llength $locks] plain flops u_ingress.after_shift, not 1"
}
if {![regexp {\.QN\(\s*(\\\S+ |[^)\s]+)\s*\)} [lindex $locks 0] -> lock_net]} {
  give_up "the shift lock's QN has no net in $netlist"
}

# The nine SRAMs of the top. Eight hold the tables, and the ninth is the
# collector's cluster table, which holds no configuration.
if {[dict size $macros] != 9} {
  give_up "the top holds [dict size $macros] SRAMs, not 9"
}
set tables {}
foreach {name type} {u_d2f_0 fakeram_256x128 u_d2f_1 fakeram_256x128 u_d2f_2 fakeram_256x128
                     u_d2f_3 fakeram_256x128 u_f2d_0 fakeram7_2048x39 u_f2d_1 fakeram7_2048x39
                     u_rel_0 fakeram_256x128 u_rel_1 fakeram_256x128} {
  set macro $name.u_macro
  if {![dict exists $macros $macro]} {
    give_up "no SRAM $macro in $netlist"
  }
  if {[dict get $macros $macro] ne $type} {
    give_up "$macro is a [dict get $macros $macro], not a $type"
  }
  lappend tables "dut.\\$macro "
}

# BENCH INPUT
if {[dict exists $places u_ingress.after_shift]} {
  give_up "the shift lock is on chain [lindex [dict get $places u_ingress.after_shift] 0] of $report"
}

set loads {}
foreach entry $wanted {
  lassign $entry register field bit
  if {![dict exists $places $register]} {
    give_up "$register is on no chain of $report"
  }
  if {[dict get $places $register] eq "twice"} {
    give_up "$register names two flops of $report"
  }
  lassign [dict get $places $register] chain position flop
  if {![dict exists $flops $flop]} {
    give_up "$flop of $report is no scan flop of $netlist"
  }
  lappend loads [list $chain $position $field $bit $flop]
}

file mkdir $out_dir
set file [open $out_dir/shift_tables.svh w]
puts $file "localparam int LOADS = [llength $loads];"
puts $file "wire \[LOADS-1:0\] load_output;"
set index 0
foreach load $loads {
  puts $file "assign load_output\[$index\] = dut.\\[lindex $load 4] .QN;"
  incr index
}
puts $file ""
puts $file "task automatic list_loads();"
set index 0
foreach load $loads {
  lassign $load chain position field bit flop
  puts $file "  add_load($index, $chain, $position, $field, $bit, \"$flop\");"
  incr index
}
puts $file "endtask"

puts $file ""
puts $file "wire lock_output = dut.$lock_net;"
puts $file ""
puts $file "task force_lock(input logic value);"
puts $file "  force dut.$lock_net = value;"
puts $file "endtask"
puts $file ""
puts $file "task release_lock();"
puts $file "  release dut.$lock_net;"
puts $file "endtask"

puts $file ""
puts $file "wire \[TABLES-1:0\] table_enable;"
puts $file "wire \[TABLES-1:0\] table_write;"
set index 0
foreach path $tables {
  puts $file "assign table_enable\[$index\] = $path.ce_in;"
  puts $file "assign table_write\[$index\] = $path.we_in;"
  incr index
}

puts $file ""
puts $file "function automatic logic \[10:0\] table_address(input int table_index);"
puts $file "  case (table_index)"
set index 0
foreach path $tables {
  puts $file "    $index: return $path.addr_in;"
  incr index
}
puts $file "    default: return 'x;"
puts $file "  endcase"
puts $file "endfunction"

puts $file ""
puts $file "function automatic logic \[127:0\] table_data(input int table_index);"
puts $file "  case (table_index)"
set index 0
foreach path $tables {
  puts $file "    $index: return $path.wd_in;"
  incr index
}
puts $file "    default: return 'x;"
puts $file "  endcase"
puts $file "endfunction"

puts $file ""
puts $file "task automatic write_word(input int table_index, input int address, input logic \[127:0\] data);"
puts $file "  case (table_index)"
set index 0
foreach path $tables {
  puts $file "    $index: $path.memory\[address\] = data;"
  incr index
}
puts $file "  endcase"
puts $file "endtask"

puts $file ""
puts $file "function automatic logic \[127:0\] read_word(input int table_index, input int address);"
puts $file "  case (table_index)"
set index 0
foreach path $tables {
  puts $file "    $index: return $path.memory\[address\];"
  incr index
}
puts $file "    default: return 'x;"
puts $file "  endcase"
puts $file "endfunction"
close $file

puts "$label: [llength $loads] registers on [llength [lsort -unique [lmap load $loads {lindex $load 0}]]] chains,\
      [llength $tables] table SRAMs and the shift lock on net $lock_net in $netlist"
