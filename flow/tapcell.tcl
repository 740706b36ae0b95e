# Hawea-RSP taps

# Cut the rows under each hard placement blockage, so that no tap stands
# where no other cell may.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]
        || [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x1 [$row_box xMin]
    set x2 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $x1) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x1 $y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$x1 + (([$box xMax] - $x1 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($x2 - $east_x) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Cut the rows under each macro and its halo, then tap the rest.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(FP_HALO) -halo_width_y $::env(FP_HALO)
