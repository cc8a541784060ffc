# Clock tree's rule shrunk to the LEF's spacing on M4
# Expected: give M4 a spacing of 24 nm, below twice the LEF's
set layer [[ord::get_db_tech] findLayer M4]
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  [$rule getLayerRule $layer] setSpacing [$layer getSpacing]
}
puts "case: M4 spacing of [llength [[ord::get_db_block] getNonDefaultRules]] rules set to [$layer getSpacing] nm"
