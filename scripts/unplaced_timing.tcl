source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $top_macros]] {
  read_lef $lef
}

# PARTITION ABSTRACT
# Only the pin names and directions matter before placement, so the partition is written here
# as a bare block with a small M4 box for each port bit.
set ports {
  INPUT core_clk 1 INPUT rst_n 1 INPUT disp_valid 1 INPUT disp_data 128 OUTPUT disp_ack 1
  OUTPUT disp_credit 1 OUTPUT ret_valid 1 INPUT ret_ready 1 OUTPUT ret_last 1 OUTPUT ret_data 64
  INPUT scan_en 1 INPUT scan_in 16 OUTPUT scan_out 16
}
set abstract $::env(OUT_DIR)/osd_part_abstract.lef
set file [open $abstract w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $file "MACRO osd_part\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 70.848 BY 99.36 ;"
set y 0.5
foreach {direction name width} $ports {
  for {set bit 0} {$bit < $width} {incr bit} {
    set pin [expr {$width > 1 ? "$name\[$bit\]" : $name}]
    puts $file "  PIN $pin\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;"
    puts $file "        RECT 0 $y 0.1 [expr {$y + 0.024}] ;\n    END\n  END $pin"
    set y [expr {$y + 0.192}]
  }
}
puts $file "END osd_part\nEND LIBRARY"
close $file
read_lef $abstract
foreach lib [concat [cell_libraries SS L] [cell_libraries SS SL]] {
  read_liberty $lib
}
foreach lib [macro_libraries $top_macros] {
  read_liberty $lib
}

# NETLIST
# The partition has no view here, so it links as a black box and only the top's own paths are timed.
read_verilog $::env(NETLIST)
link_design osd_top
read_sdc constraints/osd_top_func.sdc

# REPAIR
# Without placement there are no wires, so this repairs fanout, slew and capacitance only.
repair_design -pre_placement

# REPORTS
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -path_delay max -group_path_count 40 -format end
