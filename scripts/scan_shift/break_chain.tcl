# Scan shift netlist with a broken chain
set database $::env(SCAN_SHIFT_DB)
set netlist $::env(SCAN_SHIFT_NETLIST)
set chain $::env(SCAN_SHIFT_BREAK)

# read the placed design
if {![file exists $database]} {
  puts "scan_shift: FAIL missing database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# return the scan flop whose SCD is on a net, looking through buffers and
# delay cells, which repair puts on the scan paths of the routed netlist
proc next_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SCD"} {
      return [$iterm getInst]
    }
  }
  if {$depth >= 8} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] &&
        [regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out == "NULL"} {
        continue
      }
      set flop [next_flop $out [expr {$depth + 1}]]
      if {$flop != "NULL"} {
        return $flop
      }
    }
  }
  return "NULL"
}

# trace the chain from its scan_in port
set flops {}
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
while {[llength $flops] < 4000} {
  set flop [next_flop $net]
  if {$flop == "NULL"} {
    break
  }
  lappend flops $flop
  set net [[$flop findITerm Q] getNet]
  if {$net == "NULL"} {
    break
  }
}
if {[llength $flops] < 400} {
  puts "scan_shift: FAIL chain $chain traced only [llength $flops] flops from scan_in\[$chain\]"
  exit 1
}

# swap the scan inputs of flops 100 and 400
# The chain then runs past flops 100 to 399, which form a loop of their own,
# so its length drops by 300.
set first [lindex $flops 99]
set second [lindex $flops 399]
set first_net [[$first findITerm SCD] getNet]
set second_net [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_net
[$second findITerm SCD] connect $first_net
puts "scan_shift: chain $chain has [llength $flops] flops, swapped SCD of [$first getName] and [$second getName]"

# write the logic without taps, fill or supply pins
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} $master]} {
    lappend physical $master
  }
}
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "scan_shift: wrote $netlist with chain $chain broken"
