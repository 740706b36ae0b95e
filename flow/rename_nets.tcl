# Hawea-RSP: rename nets that share a name with an instance
#
# clock_nets.tcl named each new clock net as its buffer up to and including
# 91c25a8, and Verilog written from such a database declares the name twice.
# Net names carry no geometry: this writes a copy (OUT_DB) of IN_DB in which
# each such net gets the suffix _net, for the simulations that read the
# written netlist.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr count
  }
}
puts "rename_nets: $count nets renamed"
write_db $::env(OUT_DB)
