# Cells that the tree builder or repair left inside a placement region (the register file's) join
# its group before they are legalized. The legalizer keeps cells of no group out of a region, and from the
# register file band's middle the nearest row outside lies beyond its reach.
proc join_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach region_box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

proc legalize {} {
  join_regions
  detailed_placement
}
