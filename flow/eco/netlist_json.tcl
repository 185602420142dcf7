yosys -import
source flow/common.tcl

# Cells are read as black boxes with their pin directions, so the netlist
# keeps every instance as the Liberty cell that it names.
foreach lib [concat [cell_libraries SS L] [cell_libraries SS SL] [macro_libraries $part_macros]] {
  read_liberty -lib $lib
}
read_verilog $::env(NETLIST)
hierarchy -top osd_part
write_json $::env(OUT_JSON)
