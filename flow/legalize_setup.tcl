# Hawea-RSP setup before each legalization

# Keep a site free on each side of a tie cell, because conb_1 abutting
# o21ai_0 or and3_1 breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Put the buffers that repair has just added on the supply nets.
global_connect

# Move cells that repair put between the clutter map and the basis table to
# the corridor east of them. Their wires ran straight over the table to
# the logic north of it, where global routing has no capacity (run 8).
set block [ord::get_db_block]
set map [$block findInst u_order/u_map/u_macro]
set table [$block findInst u_filter/u_table/u_macro]
if {$map ne "NULL" && $table ne "NULL"} {
  set channel_x1 [[$table getBBox] xMin]
  set channel_x2 [[$table getBBox] xMax]
  set channel_y1 [[$map getBBox] yMax]
  set channel_y2 [[$table getBBox] yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $channel_x1 && $x < $channel_x2 && $y >= $channel_y1 && $y < $channel_y2} {
      $inst setLocation [expr {$channel_x2 + 10000}] $y
      utl::info FLW 960 "moved [$inst getName] out of the channel between the tables"
    }
  }
}
