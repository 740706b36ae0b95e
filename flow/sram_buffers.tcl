# Hawea-RSP SRAM input buffers

# An SRAM input has a gate area of 0.06 um2 (sram_views.sh), so a long wire
# to it breaks the side-area antenna ratio whatever diodes the net carries:
# with the router's diodes the limit is about 550 um of met4. Every such pin
# whose driver stands further away than SRAM_BUFFER_UM gets a buf_4 just
# outside the macro edge, so that the long wire ends on a standard-cell gate
# that diodes can protect. Run 16 left only SRAM pins over the ratio after
# five antenna rounds. The SRAM inputs have over 4 ns of setup slack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SRAM_BUFFER_UM) * $dbu}]
set out [expr {4 * $dbu}]
set sram_buffers 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
      continue
    }
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    if {[string match {*/clk[01]} $pin_name]} {
      continue
    }

    # find the driving cell
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [string match *conb* [[$driver getMaster] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
      continue
    }

    # place the buffer 4 um out of the nearest macro side
    set sides [list \
      [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $out}] $y] \
      [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $out}] $y] \
      [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $out}]] \
      [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $out}]]]
    set best ""
    foreach {distance point} $sides {
      if {$best eq "" || $distance < $best} {
        set best $distance
        lassign $point buffer_x buffer_y
      }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin_name] \
      -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
      -buffer_name sram_input_buffer_$sram_buffers -net_name sram_input_net_$sram_buffers
    incr sram_buffers
  }
}
utl::info FLW 947 "$sram_buffers SRAM input pins with a driver over $::env(SRAM_BUFFER_UM) um away get a buffer"
