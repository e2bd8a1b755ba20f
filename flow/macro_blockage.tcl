# MACRO EDGES
# Metal4 obstructions over every macro outline, for routing after the route stage (the A0 ECO stage and the A1
# cleanup). The detailed router otherwise drops from Metal5 onto Metal4 inside a bank's pin edge, onto the
# bank's VSS! and VDD! pins (run route_next: 4 shorts at bank 0; run route_a0: 24 after the antenna rounds).
# The obstructions are taken out before the database is written.
proc hold_metal4_off_macros {block} {
  set blockages {}
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend blockages [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $blockages
}

proc release_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
