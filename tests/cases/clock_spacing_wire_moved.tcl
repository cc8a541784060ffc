# Signal wire moved beside a clock trunk
# Expected: on M5 closer to a neighbour than the rule's spacing
# A new net's M5 wire is laid along the longest ruled M5 segment of the first
# ruled net, at the LEF's spacing (24 nm), half the rule's.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set ruled {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    lappend ruled [$net getName]
  }
}
set clock_net [$block findNet [lindex [lsort $ruled] 0]]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set longest {}
$iterator begin [$clock_net getWire]
while {[$iterator getNextPath $path]} {
  while {[$iterator getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {![$shape isVia] && [$shape getTechLayer] eq $layer && [$path cget -rule] ne "NULL"} {
      if {$longest eq {} || [$shape getDY] > [lindex $longest 4]} {
        set longest [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getDY]]
      }
    }
  }
}
lassign $longest x0 y0 x1 y1
set x [expr {$x1 + [$layer getSpacing] + [$layer getWidth] / 2}]
set neighbour [odb::dbNet_create $block case_neighbour]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $neighbour]
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr {$y0 + [$layer getWidth]}]
$encoder addPoint $x [expr {$y1 - [$layer getWidth]}]
$encoder end
puts "case: M5 wire at x $x beside [$clock_net getName] ($x0 $y0 $x1 $y1)"
