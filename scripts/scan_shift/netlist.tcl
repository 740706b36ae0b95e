# Scan shift netlist
set database $::env(SCAN_SHIFT_DB)
set netlist $::env(SCAN_SHIFT_NETLIST)

# read the placed design
if {![file exists $database]} {
  puts "scan_shift: FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
puts "scan_shift: read [llength [$block getInsts]] instances from $database"

# write the logic without taps, fill or supply pins
# Physical-only cells have no model in the kit's Verilog without power pins.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} $master]} {
    lappend physical $master
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "scan_shift: wrote $netlist, left out [join $physical {, }]"
