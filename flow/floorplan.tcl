# Pasilla-CHZ floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Size regions for 60% of their free area
# This leaves room for the buffers that repair adds inside a unit while
# keeping every region under 65%.
set halo 2.0
set region_density 0.60
set channel [expr {4 * $row_height}]

proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Find the highest row that puts a macro's pins on M4 tracks
# The pins are M4 stubs at a 0.096 um step, so only every eighth row
# (2.16 um) brings them onto the 0.048 um M4 track grid.
proc macro_row {block master top} {
  global core_y row_height
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set track_origin [lindex [$grid getGridY] 0]
  set track_pitch [expr {[lindex [$grid getGridY] 1] - $track_origin}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_y [expr {([[$mterm getBBox] yMin] + [[$mterm getBBox] yMax]) / 2}]
      break
    }
  }
  set rows [expr {int(floor(($top - [$master getHeight] / double($dbu)) / $row_height + 1e-6))}]
  for {set row $rows} {$row >= 0} {incr row -1} {
    set y [expr {round(($core_y + $row * $row_height) * $dbu)}]
    if {($y + $pin_y - $track_origin) % $track_pitch == 0} {
      return [expr {$row * $row_height}]
    }
  }
  utl::error FLW 917 "no row puts the pins of [$master getName] on M4 tracks"
}

# Collect macros by array index
# The index comes from the generate block in the instance name, so
# tap_ram[0] is found as such wherever synthesis put it in the list.
proc macros_by_index {block master_name array_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp "${array_name}\\\[(\[0-9\]+)\\\]" $name -> index]} {
      utl::error FLW 911 "$name is a $master_name outside $array_name\[\]"
    }
    dict set found $index $inst
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

set tap_macros [macros_by_index $block fakeregfile_32x46 tap_ram]
set sub_macros [macros_by_index $block fakeregfile_64x64 sub_ram]
set taps [dict size $tap_macros]
if {$taps < 4 || $taps > 8 || [dict size $sub_macros] != 2} {
  utl::error FLW 912 "found $taps tap_ram and [dict size $sub_macros] sub_ram macros"
}
utl::info FLW 913 "placing $taps tap_ram and 2 sub_ram macros"

# Measure unit areas
# Area is summed over the leaf cells whose name starts with the unit's
# instance path, so it is the synthesized area with scan flops swapped in.
proc unit_area {block prefix} {
  set area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  return $area
}

set input_area [expr {[unit_area $block u_capture/] + [unit_area $block u_samples/]}]
set fft_area [unit_area $block u_fft/]
set farrow_area [unit_area $block u_farrow/]
set subbank_area [unit_area $block u_subbank/]
set output_area [unit_area $block u_output/]
for {set t 0} {$t < $taps} {incr t} {
  dict set stage_area $t [unit_area $block "stage\[$t\].u_stage/"]
}

# Size the edge strips
# The input strip on the west edge and the output strip on the east edge run
# the full core height.
set input_width [snap [expr {$input_area / $region_density / $core_height + $site_width}] $site_width]
set output_width [snap [expr {$output_area / $region_density / $core_height + $site_width}] $site_width]

# Place the tap macros along the north edge
# Each stage owns one pitch, with its macro near the east end so that the M4
# pins on the macro's west edge face the stage's own logic.
set tap_master [[lindex [dict values $tap_macros] 0] getMaster]
set tap_width [expr {[$tap_master getWidth] / double($dbu)}]
set tap_height [expr {[$tap_master getHeight] / double($dbu)}]
set sub_master [[lindex [dict values $sub_macros] 0] getMaster]
set sub_width [expr {[$sub_master getWidth] / double($dbu)}]
set sub_height [expr {[$sub_master getHeight] / double($dbu)}]
set subbank_width [expr {2 * ($sub_width + 2 * $halo) + 12.0}]
set pitch [expr {min(20.0, ($core_width - $input_width - $output_width - $subbank_width) / $taps)}]
set pitch [snap $pitch $site_width]
set pin_side_gap [snap [expr {$pitch - $tap_width - 2 * $halo}] $site_width]
set tap_y [macro_row $block $tap_master $core_height]

dict for {t inst} $tap_macros {
  set x [snap [expr {$input_width + $t * $pitch + $pin_side_gap}] $site_width]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $tap_y}]] -orientation R0 -exact
  dict set tap_x $t $x
}

# Place the sub-bank macros east of the tap row
# The two macros stand at the ends of the sub-bank's span with their pins
# facing each other: sub_ram[0] mirrored (MY) at the west end, sub_ram[1]
# unmirrored at the east end. Both slots then share the gap between them.
# In run slice-220 sub_ram[0] stood 6 um east of the span's start with its
# pins west: slot A's filter packed that strip to about 100% and spilled
# east of the macro, and a multiplier path crossed the macro four times.
set subbank_x [expr {$input_width + $taps * $pitch}]
set subbank_end [expr {$core_width - $output_width}]
set sub_y [macro_row $block $sub_master $core_height]
dict for {s inst} $sub_macros {
  if {$s == 0} {
    set x [snap [expr {$subbank_x + $halo}] $site_width]
    set orient MY
  } else {
    set x [snap [expr {$subbank_end - $halo - $sub_width}] $site_width]
    set orient R0
  }
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $sub_y}]] -orientation $orient -exact
}

foreach inst [concat [dict values $tap_macros] [dict values $sub_macros]] {
  $inst setPlacementStatus FIRM
}

# Create one region for each unit
# Regions are inclusive, so repair and clock buffers that join no group can
# still be legalized inside them.
proc unit_region {block name boxes prefixes} {
  global core_x core_y
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $inst_name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 914 [format "region %s: %d cells in %.0f um^2 of %d boxes" $name $members $area [llength $boxes]]
}

# Input capture and sample buffer on the west edge
unit_region $block input [list [list 0 0 $input_width $core_height]] {u_capture/ u_samples/}

# Output merge on the east edge
unit_region $block output [list [list [expr {$core_width - $output_width}] 0 $core_width $core_height]] {u_output/}

# Tap stages beside and south of their macros
# Each region wraps its macro and halo: one box below the macro and one in
# the gap on the macro's pin side.
dict for {t area} $stage_area {
  set x0 [expr {$input_width + $t * $pitch}]
  set x1 [expr {$x0 + $pitch}]
  set macro_x [dict get $tap_x $t]
  set gap_area [expr {($macro_x - $halo - $x0) * ($core_height - $tap_y + $halo)}]
  set depth [expr {max($area / $region_density - $gap_area, 0.0) / $pitch + $row_height}]
  set y0 [snap [expr {$tap_y - $halo - $depth}] $row_height]
  dict set stage_y $t $y0
  set boxes [list [list $x0 $y0 $x1 [expr {$tap_y - $halo}]] [list $x0 [expr {$tap_y - $halo}] [expr {$macro_x - $halo}] $core_height]]
  unit_region $block stage$t $boxes "stage\[$t\].u_stage/"
}

# Sub-bank between and below its macros
# The region takes the gap between the macros and the area below it and
# below sub_ram[1], but not the area below sub_ram[0]. Global placement
# spreads a region's cells over the bounding box of its boxes and does not
# keep them off a macro inside that box: with the area below both macros in
# the region, run hist-220 had 878 sub-bank cells on top of sub_ram[0] after
# global placement, which legalization then split to both sides of the
# macro, so that single multiplier nets crossed it (-512.8 ps before repair
# at global route). sub_ram[1] stays inside the box, with its pins toward the
# gap, where legalization moves the cells on top of it.
set sub_x [lmap inst [dict values $sub_macros] {expr {[[$inst getBBox] xMin] / double($dbu) - $core_x}}]
set west [expr {[lindex $sub_x 0] + $sub_width + $halo}]
set width [expr {$subbank_end - $west}]
set gap_area [expr {([lindex $sub_x 1] - $halo - $west) * ($core_height - $sub_y + $halo)}]
set depth [expr {max($subbank_area / $region_density - $gap_area, 0.0) / $width + $row_height}]
set subbank_y [snap [expr {$sub_y - $halo - $depth}] $row_height]
set boxes [list [list $west $subbank_y $subbank_end [expr {$sub_y - $halo}]]]
lappend boxes [list $west [expr {$sub_y - $halo}] [expr {[lindex $sub_x 1] - $halo}] $core_height]
unit_region $block subbank $boxes {u_subbank/}

# FFT in the south-west below the first two stages
set x1 [expr {$input_width + 2 * $pitch}]
set height [snap [expr {$fft_area / $region_density / (2 * $pitch) + $row_height}] $row_height]
if {$height + $channel > min([dict get $stage_y 0], [dict get $stage_y 1])} {
  utl::error FLW 915 "the FFT region ($height um high) runs into the first stages"
}
unit_region $block fft [list [list $input_width 0 $x1 $height]] {u_fft/}

# Farrow stage and register file in the south centre
set x0 [expr {$x1 + $channel}]
set x1 [expr {$subbank_end - $channel}]
set height [snap [expr {$farrow_area / $region_density / ($x1 - $x0) + $row_height}] $row_height]
set ceiling [expr {min($subbank_y, [tcl::mathfunc::min {*}[lrange [dict values $stage_y] 2 end]])}]
if {$height + $channel > $ceiling} {
  utl::error FLW 916 "the Farrow region ($height um high) runs into the stages above it"
}

# Register file as a compact block at the Farrow region's west end
# The read data leaves on the block's east side toward the multipliers. The
# file goes in first, so that the Farrow region takes only the rest.
# The file keeps the width that 60% would give it in the Farrow band and
# grows north to a planned 50%. At 60% global placement spread it last of
# all regions: in run slice-220 its overflow was still 0.10 when the placer
# stopped, and in the next run (mirror-220) the placer diverged and went back
# to an iteration where the file's overflow was 0.46, which left columns of
# the file at 100% and others at 20%, and global routing overflowed there.
set history_density 0.50
set history_area [unit_area $block u_farrow/u_history/]
set history_x1 [snap [expr {$x0 + $history_area / $region_density / $height + $site_width}] $site_width]
set history_height [snap [expr {$history_area / $history_density / ($history_x1 - $x0) + $row_height}] $row_height]
set history_ceiling [tcl::mathfunc::min {*}[lrange [dict values $stage_y] 2 end]]
if {$history_height + $channel > $history_ceiling} {
  utl::error FLW 979 "the register file's region ($history_height um high) runs into the stages above it"
}
unit_region $block history [list [list $x0 0 $history_x1 $history_height]] {u_farrow/u_history/}
unit_region $block farrow [list [list $history_x1 0 $x1 $height]] {u_farrow/}
