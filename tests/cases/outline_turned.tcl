# Outline turned north-south
# Expected: the long side runs north-south
set block [ord::get_db_block]
set die [$block getDieArea]
set turned [odb::Rect]
$turned init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [expr {[$die yMin] + [$die dx]}]
$block setDieArea $turned
