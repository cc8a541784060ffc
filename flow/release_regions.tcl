# Unit region release

# Record each unit region on the block and remove it
# The regions have placed every unit where the floorplan wants it. Kept as
# fences, they stop the legalizer from putting port, repair and clock buffers
# in them (DPL-0036), so from here on they are only recorded, as block
# properties that the floorplan check reads.
set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  odb::dbStringProperty_create $block "unit_region:[$region getName]" $boxes
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
utl::info FLW 951 "released $released unit regions"
