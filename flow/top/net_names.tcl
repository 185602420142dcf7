# The tree stage gives some clock buffers and their output nets one name,
# which a Verilog reader refuses and which loses the net's parasitics in a
# SPEF. Such nets take a suffix and keep their wires.
proc rename_colliding_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "nets renamed apart from their buffers: $renamed"
}
