# the flow sources this file inside a proc, so the state that the procs below read is made global
global slices spine_west spine_east south_edge row_ys row_height row_segments blocked cluster_width points candidates

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the spares take the master of the design's own scan flops and its threshold flavour
set flop_count {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr flop_count $name
  }
}
if {![dict size $flop_count]} {
  utl::error FLW 992 "[$block getName] has no SDFH flop to take the spares' flavour from"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_count] 0]
regexp {_(ASAP7_75t_\w+)$} $flop_master -> flavour

# cells of a cluster by number, laid out in two rows: the flops and the low tie, then the gates and the high tie
set cluster_cells [list NAND2x1 NOR2x1 AOI22x1 OAI22x1 XNOR2x1 INVx1 INVx1 BUFx2 FLOP FLOP TIELOx1 TIEHIx1]
set cluster_rows {{8 9 10} {11 0 1 2 3 4 5 6 7}}
set masters [lmap cell $cluster_cells {
  set master [$db findMaster [expr {$cell eq "FLOP" ? $flop_master : "${cell}_$flavour"}]]
  if {$master eq "NULL"} {
    utl::error FLW 993 "no master for the spare $cell in flavour $flavour"
  }
  set master
}]
set cluster_width 0
foreach row $cluster_rows {
  set cluster_width [expr {max($cluster_width, [tcl::mathop::+ 0 {*}[lmap n $row {[lindex $masters $n] getWidth}]])}]
}
set cluster_area [tcl::mathop::+ {*}[lmap master $masters {expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}}]]

# row segments by height
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

# at the top the slices fill both columns, so spares stand in the spine and the south block only
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "iopmp_slice" ? $inst : [continue]}}]
set core [$block getCoreArea]
set axis [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_west [$core xMin]
set spine_east [$core xMax]
set south_edge [$core yMax]
foreach inst $slices {
  set box [$inst getBBox]
  if {[$box xMax] <= $axis} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
  set south_edge [expr {min($south_edge, [$box yMin])}]
}
proc in_spine {x_low x_high margin} {
  expr {[llength $::slices] && $x_low >= $::spine_west - $margin && $x_high <= $::spine_east + $margin}
}
proc in_spare_area {x_low y_low x_high y_high} {
  expr {![llength $::slices] || $y_high <= $::south_edge || [in_spine $x_low $x_high 0]}
}

# fixed cells and blockages taken out of each row
set blocked {}
proc block_rows {x_low y_low x_high y_high} {
  foreach y $::row_ys {
    if {$y < $y_high && $y + $::row_height > $y_low} {
      dict lappend ::blocked $y [list $x_low $x_high]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc is_blocked {x y} {
  if {[dict exists $::blocked $y]} {
    foreach span [dict get $::blocked $y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
        return 1
      }
    }
  }
  return 0
}

# cell area of the level by 5.4 um bucket
set bucket [expr {20 * $row_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  lassign [$inst getLocation] x y
  set key [expr {$x / $bucket}],[expr {$y / $bucket}]
  set bucket_area($key) [expr {[info exists bucket_area($key)] ? $bucket_area($key) + $area : $area}]
}
proc area_near {x y span} {
  upvar bucket bucket bucket_area bucket_area
  set area 0.0
  for {set bx [expr {$x / $bucket - $span}]} {$bx <= $x / $bucket + $span} {incr bx} {
    for {set by [expr {$y / $bucket - $span}]} {$by <= $y / $bucket + $span} {incr by} {
      if {[info exists bucket_area($bx,$by)]} {
        set area [expr {$area + $bucket_area($bx,$by)}]
      }
    }
  }
  return $area
}

# sample points every 3.24 um, and 1 um inside the ends of each row, over the free rows with placed cells within about
# 16 um, because the clock tree, repair and the SRAM clock branches later add cells beside them; the spine and the
# channels up to 15 um beside it are sampled whole, because repair fills them with the haul's repeaters
set sample_rows 12
set step [expr {$sample_rows * $row_height}]
set channel_margin [expr {15 * $dbu}]
set points {}
set candidates {}
foreach y $row_ys {
  set row_index [expr {($y - [lindex $row_ys 0]) / $row_height}]
  if {$row_index % $sample_rows && $y != [lindex $row_ys end]} {
    continue
  }
  foreach segment [dict get $row_segments $y] {
    lassign $segment x_low x_high
    set xs {}
    for {set x [expr {$x_low + $dbu}]} {$x < $x_high - $dbu} {incr x $step} {
      lappend xs $x
    }
    lappend xs [expr {$x_high - $dbu}]
    set column 0
    foreach x $xs {
      set center_y [expr {$y + $row_height}]
      set whole [in_spine $x $x $channel_margin]
      if {![is_blocked $x $y] && ($whole || ([area_near $x $y 3] > 0 && [in_spare_area $x $y $x $center_y]))} {
        lappend points [list $x $center_y]
        if {$column % 2 == 0 && [in_spare_area $x $y $x $center_y]} {
          lappend candidates [list $x $center_y]
        }
      }
      incr column
    }
  }
}
set point_count [llength $points]
set candidate_count [llength $candidates]

# points in reach of each candidate; clusters are chosen 3 um inside the 30 um reach to allow for their snap to sites
set reach [expr {30 * $dbu}]
set choice_reach [expr {27 * $dbu}]
set span [expr {$choice_reach / $bucket + 1}]
for {set p 0} {$p < $point_count} {incr p} {
  lassign [lindex $points $p] x y
  lappend bucket_points([expr {$x / $bucket}],[expr {$y / $bucket}]) $p
  set hits($p) 0
  set covering($p) {}
}
for {set c 0} {$c < $candidate_count} {incr c} {
  lassign [lindex $candidates $c] x y
  set cover($c) {}
  for {set bx [expr {$x / $bucket - $span}]} {$bx <= $x / $bucket + $span} {incr bx} {
    for {set by [expr {$y / $bucket - $span}]} {$by <= $y / $bucket + $span} {incr by} {
      if {![info exists bucket_points($bx,$by)]} {
        continue
      }
      foreach p $bucket_points($bx,$by) {
        lassign [lindex $points $p] point_x point_y
        if {hypot($point_x - $x, $point_y - $y) <= $choice_reach} {
          lappend cover($c) $p
          lappend covering($p) $c
        }
      }
    }
  }
  set count($c) [llength $cover($c)]
}

# greedy cover of the samples, each time by the candidate that reaches the most points still open
set open $point_count
set chosen {}
while {$open > 0} {
  set best -1
  for {set c 0} {$c < $candidate_count} {incr c} {
    if {$best < 0 || $count($c) > $count($best)} {
      set best $c
    }
  }
  if {$best < 0 || $count($best) == 0} {
    utl::error FLW 994 "$open sampled points are out of reach of every place for a spare cluster"
  }
  lappend chosen $best
  foreach p $cover($best) {
    if {[incr hits($p)] == 1} {
      incr open -1
      foreach c $covering($p) {
        incr count($c) -1
      }
    }
  }
}
foreach c [lreverse $chosen] {
  if {[llength [lmap p $cover($c) {expr {$hits($p) < 2 ? $p : [continue]}}]] == 0} {
    set chosen [lsearch -all -inline -not -exact $chosen $c]
    foreach p $cover($c) {
      incr hits($p) -1
    }
  }
}

# nearest of a list of places to each sample point
proc nearest_places {places} {
  lmap point $::points {
    lassign $point x y
    set nearest 0
    set distance ""
    set index 0
    foreach place $places {
      set here [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
        set nearest $index
      }
      incr index
    }
    list $nearest $distance
  }
}

# the places after a relaxation toward the mean of their nearest samples, each snapped back to a candidate place
proc relaxed {places} {
  for {set round 0} {$round < 12} {incr round} {
    set sums [lrepeat [llength $places] {0.0 0.0 0}]
    foreach nearest [nearest_places $places] point $::points {
      lassign [lindex $sums [lindex $nearest 0]] sum_x sum_y points_in
      lset sums [lindex $nearest 0] [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] \
        [incr points_in]]
    }
    set places [lmap place $places sum $sums {
      lassign $sum sum_x sum_y points_in
      expr {$points_in ? [list [expr {$sum_x / $points_in}] [expr {$sum_y / $points_in}]] : $place}
    }]
  }
  lsort -unique [lmap place $places {
    lindex [lsort -real -index 1 [lmap candidate $::candidates {
      list $candidate [expr {hypot([lindex $candidate 0] - [lindex $place 0], [lindex $candidate 1] - [lindex $place 1])}]
    }]] 0 0
  }]
}

# the greedy cover leaves slivers, so clusters are taken out one at a time, those that reach the fewest samples alone
# first, while the relaxed rest still reaches every sample
set places [lmap c $chosen {lindex $candidates $c}]
set removed 1
while {$removed && [llength $places] > 1} {
  set sole [lrepeat [llength $places] 0]
  foreach nearest [nearest_places $places] point $points {
    set in_reach 0
    foreach place $places {
      if {hypot([lindex $place 0] - [lindex $point 0], [lindex $place 1] - [lindex $point 1]) <= $choice_reach} {
        incr in_reach
      }
    }
    if {$in_reach < 2} {
      lset sole [lindex $nearest 0] [expr {[lindex $sole [lindex $nearest 0]] + 1}]
    }
  }
  set removed 0
  foreach weakest [lrange [lsort -integer -indices $sole] 0 3] {
    set trial [relaxed [lreplace $places $weakest $weakest]]
    if {[tcl::mathfunc::max {*}[lmap nearest [nearest_places $trial] {lindex $nearest 1}]] <= $choice_reach} {
      set places $trial
      set removed 1
      break
    }
  }
}
set reach_clusters [llength $places]

# clusters beyond those go where the logic is densest, at least 15 um from any other, until the spares reach 1% of
# the cell area
set wanted [expr {int(ceil(0.01 * $cell_area / $cluster_area))}]
while {[llength $places] < $wanted} {
  set best ""
  set best_area 0
  foreach candidate $candidates {
    lassign $candidate x y
    set apart 1
    foreach place $places {
      if {hypot($x - [lindex $place 0], $y - [lindex $place 1]) < $reach / 2} {
        set apart 0
        break
      }
    }
    set area [area_near $x $y 1]
    if {$apart && $area > $best_area} {
      set best $candidate
      set best_area $area
    }
  }
  if {$best eq ""} {
    utl::warn FLW 947 "no room for more than [llength $places] spare clusters 15 um apart"
    break
  }
  lappend places $best
}

# each cluster on the free pair of rows nearest its place, with no fixed cell, blockage or other spare in the way
proc slot_is_free {x y} {
  foreach row_y [list $y [expr {$y + $::row_height}]] {
    if {![dict exists $::row_segments $row_y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $::row_segments $row_y] {
      if {$x >= [lindex $segment 0] && $x + $::cluster_width <= [lindex $segment 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $::blocked $row_y]} {
      foreach span [dict get $::blocked $row_y] {
        if {$x < [lindex $span 1] && $x + $::cluster_width > [lindex $span 0]} {
          return 0
        }
      }
    }
  }
  in_spare_area $x $y [expr {$x + $::cluster_width}] [expr {$y + 2 * $::row_height}]
}
proc row_orient {y x} {
  foreach segment [dict get $::row_segments $y] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
      return [lindex $segment 2]
    }
  }
}

# clusters numbered from south to north, west to east
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set clock [[$block findBTerm clk] getNet]
set search [expr {6 * $dbu}]
set cluster 0
set spare_area 0.0
set cluster_centers {}
set held {}
set held_nets {}
foreach place [lsort -real -index 1 [lsort -real -index 0 $places]] {
  lassign $place target_x target_y
  set slots {}
  foreach y $row_ys {
    if {abs($y + $row_height - $target_y) > $search} {
      continue
    }
    foreach segment [dict get $row_segments $y] {
      set x_low [lindex $segment 0]
      set first [expr {$x_low + max(0, int($target_x - $cluster_width / 2 - $search - $x_low) / $site_width) * $site_width}]
      for {set x $first} {$x <= $target_x - $cluster_width / 2 + $search} {incr x $site_width} {
        lappend slots [list [expr {hypot($x + $cluster_width / 2 - $target_x, $y + $row_height - $target_y)}] $x $y]
      }
    }
  }
  set slot ""
  foreach candidate [lsort -real -index 0 $slots] {
    if {[slot_is_free {*}[lrange $candidate 1 2]]} {
      set slot [lrange $candidate 1 2]
      break
    }
  }
  if {$slot eq ""} {
    utl::error FLW 995 [format "no free rows for spare cluster %d near (%.2f, %.2f) um" $cluster \
      [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]
  }
  lassign $slot slot_x slot_y
  block_rows $slot_x $slot_y [expr {$slot_x + $cluster_width}] [expr {$slot_y + 2 * $row_height}]
  lappend cluster_centers [list [expr {$slot_x + $cluster_width / 2}] [expr {$slot_y + $row_height}]]

  # the top's strip beside the slices holds no register, and a spare flop there took a leaf up to 450 um away and
  # was clocked 125 ps past the insertion limit (T36), so a cluster there keeps its flops' sites empty
  set strip [expr {[llength $slices] && $slot_y + 2 * $row_height > $south_edge}]

  # cells abutted along each row, in the row's own orientation
  set cells {}
  foreach row $cluster_rows y [list $slot_y [expr {$slot_y + $row_height}]] {
    set x $slot_x
    foreach n $row {
      set master [lindex $masters $n]
      if {$strip && $n in {8 9}} {
        incr x [$master getWidth]
        continue
      }
      set inst [odb::dbInst_create $block $master spare_${cluster}_$n]
      $inst setOrient [row_orient $y $x]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set cells $n $inst
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr x [$master getWidth]
    }
  }

  # inputs alternate between the two ties, which halves the load on each tie net
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set high [odb::dbNet_create $block spare_${cluster}_high]
  [[dict get $cells 10] findITerm L] connect $low
  [[dict get $cells 11] findITerm H] connect $high
  set tie 0
  foreach n {0 1 2 3 4 5 6 7} {
    foreach iterm [[dict get $cells $n] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[incr tie] % 2 ? $high : $low}]
      }
    }
  }

  # the spare flops go on the root clock net ahead of the tree, and on the scan enable of the nearest flop
  if {!$strip} {
    lassign [[dict get $cells 8] getLocation] x y
    set nearest ""
    foreach flop $scan_flops {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $flop]
      }
    }
    set scan_enable [[[lindex $nearest 1] findITerm SE] getNet]
    foreach n {8 9} {
      set flop [dict get $cells $n]
      [$flop findITerm CLK] connect $clock
      [$flop findITerm SE] connect $scan_enable
      [$flop findITerm D] connect $low
      [$flop findITerm QN] connect [odb::dbNet_create $block spare_${cluster}_${n}_scan]
    }
  }
  dict for {n inst} $cells {
    if {$n ni {8 9}} {
      lappend held $inst
    }
  }
  lappend held_nets $low $high
  incr cluster
}
global_connect

# repair must neither size nor remove a spare, but the tree builder has to reconnect the flops' clocks, so only the
# gates, the ties and the tie nets are held
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

set farthest [tcl::mathfunc::max {*}[lmap nearest [nearest_places $cluster_centers] {lindex $nearest 1}]]
set spare_cells [llength [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]]
utl::info FLW 997 [format "%d spare clusters (%d for reach, %d for area) with %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $cluster $reach_clusters [expr {$cluster - $reach_clusters}] $spare_cells $spare_area \
  [expr {100 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}]]
utl::info FLW 998 [format "%d sampled row points, every one within %.1f um of a cluster" $point_count [expr {$farthest / $dbu}]]
if {$farthest > $reach} {
  utl::warn FLW 999 [format "spare clusters reach only within %.1f um" [expr {$farthest / $dbu}]]
}
