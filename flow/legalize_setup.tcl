# Hawea-RSP setup before each legalization

# Keep a site free on each side of a tie cell, because conb_1 abutting
# o21ai_0 or and3_1 breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Put the buffers that repair has just added on the supply nets.
global_connect

# Move cells that repair put inside a hard blockage to its east edge. The
# legalizer searches only 500 sites and 100 rows, less than the middle of
# the channel between the clutter map and the basis table lies from any
# free row.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $inst setLocation [expr {[$box xMax] + 10000}] $y
      utl::info FLW 960 "moved [$inst getName] out of a hard blockage"
    }
  }
}
