# Taps for short rows

# Add a tap to every row segment that tapcell left without one
# tapcell skips rows shorter than its minimum width, which leaves the short
# rows between neighbouring macros untapped. One tap in the middle of such a
# row is within reach of every site in it.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin]) / $site_width}]
  set x [expr {[$box xMin] + ($sites / 2) * $site_width}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
utl::info FLW 931 "added $added taps to short rows"
