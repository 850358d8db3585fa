read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# the rules' figures
set cluster_cells {NAND2x1 NOR2x1 AOI22x1 OAI22x1 XNOR2x1 INVx1 INVx1 BUFx2 SDFH SDFH TIELOx1 TIEHIx1}
set ties {10 11}
set flops {8 9}
set reach_um 30.0
set cluster_um 5.0
set share_low 0.7
set share_high 1.4
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc fail {key text} {
  lappend ::failures "$key: $text"
}

proc report {key value} {
  puts "$key=$value"
}

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_scan_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  expr {![string match spare_* [$inst getName]] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a pin's source back through buffers, inverters and clock gates: {port NAME}, {pin ITERM} or {none}
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list pin $driver]
    }
  }
  return none
}

# what an output reaches forward through buffers and inverters: a list of {port NAME} and {pin ITERM}
proc sinks_of {iterm} {
  set sinks {}
  set waiting [list [$iterm getNet]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[is_repeater [$load getInst]]} {
        lappend waiting [[[$load getInst] findITerm Y] getNet]
      } else {
        lappend sinks [list pin $load]
      }
    }
  }
  return $sinks
}

# bad cases: a copy of the database with one fault, for the check to refuse
if {[info exists ::env(SPARE_CASE)]} {
  set inst [$block findInst spare_0_8]
  if {$inst eq "NULL"} {
    puts "FAIL names: the database holds no spare_0_8 to make a case from"
    exit 1
  }
  # the flow holds the spare gates and tie nets, so a case lets go of what it changes
  proc release {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  switch $::env(SPARE_CASE) {
    untied {
      set inst [$block findInst spare_0_2]
      release $inst
      [$inst findITerm A1] disconnect
      puts "bad case: spare_0_2/A1 left unconnected"
    }
    output {
      foreach name {spare_0_0 spare_0_7} {
        release [$block findInst $name]
      }
      set net [odb::dbNet_create $block spare_0_0_case]
      [[$block findInst spare_0_0] findITerm Y] connect $net
      [[$block findInst spare_0_7] findITerm A] disconnect
      [[$block findInst spare_0_7] findITerm A] connect $net
      puts "bad case: spare_0_0/Y drives spare_0_7/A"
    }
    missing {
      # the cluster whose loss leaves some cell farthest from the others
      set centers {}
      foreach spare [$block getInsts] {
        if {[regexp {^spare_(\d+)_\d+$} [$spare getName] -> cluster]} {
          lassign [center $spare] x y
          dict lappend centers $cluster [list $x $y]
        }
      }
      dict for {cluster places} $centers {
        dict set centers $cluster [list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
          [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
      }
      set loss {}
      foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] in $physical_types || [string match spare_* [$cell getName]]} {
          continue
        }
        lassign [center $cell] x y
        set distances [lsort -real -index 1 [lmap {cluster place} $centers {
          list $cluster [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
        }]]
        lassign [lindex $distances 0] cluster
        if {![dict exists $loss $cluster] || [dict get $loss $cluster] < [lindex $distances 1 1]} {
          dict set loss $cluster [lindex $distances 1 1]
        }
      }
      set cluster [lindex [lsort -real -stride 2 -index 1 -decreasing $loss] 0]
      foreach spare [$block getInsts] {
        if {[string match spare_${cluster}_* [$spare getName]]} {
          release $spare
          odb::dbInst_destroy $spare
        }
      }
      puts [format "bad case: cluster %d removed, which leaves a cell %.1f um from the nearest other cluster" $cluster \
        [expr {[dict get $loss $cluster] / $dbu}]]
    }
    strip {
      # a flop on an empty flop site of the first cluster in the strip beside the slices, ahead of its low tie
      set target ""
      foreach spare [$block getInsts] {
        if {[regexp {^spare_(\d+)_10$} [$spare getName] -> cluster] && [$block findInst spare_${cluster}_8] eq "NULL"} {
          set target $cluster
          break
        }
      }
      if {$target eq ""} {
        puts "no case: the level has no spare cluster without flops"
        exit 2
      }
      set tie [$block findInst spare_${target}_10]
      set master [$inst getMaster]
      lassign [$tie getLocation] x y
      set flop [odb::dbInst_create $block $master spare_${target}_8]
      $flop setOrient [$tie getOrient]
      $flop setLocation [expr {$x - 2 * [$master getWidth]}] $y
      $flop setPlacementStatus FIRM
      puts "bad case: spare_${target}_8 put in the strip beside the slices"
    }
    moved {
      set site [[[lindex [$block getRows] 0] getSite] getWidth]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + $site * (20 * $dbu / $site)}] $y
      $inst setPlacementStatus FIRM
      puts "bad case: spare_0_8 moved 20 um east along its row"
    }
  }
  write_db $::env(SPARE_CASE_DB)
  exit 0
}

# spares by cluster and number, and the design's own flops, which set the master and flavour of the spare flops
set spares {}
set clusters {}
set flop_count {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
    if {![regexp {^spare_(\d+)_(\d+)$} $name -> cluster number] || $number >= [llength $cluster_cells]} {
      fail names "$name does not name a cluster and a cell of it"
      continue
    }
    dict set clusters $cluster $number $inst
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr flop_count [[$inst getMaster] getName]
  }
}
report spare_clusters [dict size $clusters]
report spare_cells [llength $spares]
if {![dict size $clusters] || ![dict size $flop_count]} {
  puts "FAIL names: the level holds no spare cluster or no SDFH flop of its own"
  exit 1
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_count] 0]
regexp {_(ASAP7_75t_\w+)$} $flop_master -> flavour

# the lowest slice edge at the top, above which the strip beside the slices holds no register and no spare flop
set south_edge ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iopmp_slice"} {
    set y [[$inst getBBox] yMin]
    if {$south_edge eq "" || $y < $south_edge} {
      set south_edge $y
    }
  }
}

# names and cells: clusters numbered from 0 without a gap, each with every cell of the list, less the flops in the strip
set numbers [lsort -integer [dict keys $clusters]]
if {[lindex $numbers end] != [llength $numbers] - 1} {
  fail names "[llength $numbers] clusters numbered up to [lindex $numbers end], so some are missing"
}
set strip_clusters 0
dict for {cluster cells} $clusters {
  set strip 0
  if {$south_edge ne ""} {
    set strip [expr {[tcl::mathfunc::max {*}[lmap inst [dict values $cells] {[$inst getBBox] yMax}]] > $south_edge}]
    incr strip_clusters $strip
  }
  for {set number 0} {$number < [llength $cluster_cells]} {incr number} {
    if {$strip && $number in $flops} {
      if {[dict exists $cells $number]} {
        fail names "spare_${cluster}_$number is a flop in the strip beside the slices, which holds no register"
      }
      continue
    }
    if {![dict exists $cells $number]} {
      fail names "spare_${cluster}_$number is missing"
      continue
    }
    set cell [lindex $cluster_cells $number]
    set master [[[dict get $cells $number] getMaster] getName]
    set expected [expr {$cell eq "SDFH" ? $flop_master : "${cell}_$flavour"}]
    if {$master ne $expected} {
      fail names "spare_${cluster}_$number is a $master, not a $expected"
    }
  }
}

# once the tree is built the root net drives its first buffer, and a spare flop must then sit on a leaf
set root [[$block findBTerm clk] getNet]
set tree_built 0
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 1
  }
}
report spare_tree_built $tree_built
report spare_strip_clusters $strip_clusters

# inputs: tied by the cluster's own tie cells, but the flops' clock from clk, scan enable from scan_en and scan input
# from a chain
set chained 0
dict for {cluster cells} $clusters {
  set tie_names [lmap number $ties {expr {[dict exists $cells $number] ? [[dict get $cells $number] getName] : [continue]}}]
  dict for {number inst} $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail inputs "[pin_name $iterm] is unconnected"
        continue
      }
      set source [source_of $iterm]
      if {$number in $flops && $pin eq "CLK"} {
        if {$source ne {port clk}} {
          fail inputs "[pin_name $iterm] is not clocked from clk"
        } elseif {$tree_built && $net eq $root} {
          fail inputs "[pin_name $iterm] hangs on the root net, not on a leaf of the tree"
        }
      } elseif {$number in $flops && $pin eq "SE"} {
        if {$source ne {port scan_en}} {
          fail inputs "[pin_name $iterm] is not driven from scan_en"
        }
      } elseif {$number in $flops && $pin eq "SI"} {
        lassign $source kind what
        if {($kind eq "port" && [string match scan_in* $what]) ||
            ($kind eq "pin" && [is_scan_flop [$what getInst]] && [[$what getMTerm] getName] eq "QN")} {
          incr chained
        } else {
          fail inputs "[pin_name $iterm] is in no scan chain"
        }
      } else {
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getInst] getName] ni $tie_names || [llength [$net getBTerms]]} {
          fail inputs "[pin_name $iterm] is not tied by a tie cell of its cluster"
        }
      }
    }
  }
}
report spare_flops_chained $chained

# a chain listing, where given, names every spare flop once
if {[info exists ::env(SPARE_CHAINS)] && $::env(SPARE_CHAINS) ne ""} {
  set file [open $::env(SPARE_CHAINS)]
  set listed [lmap {line name} [regexp -all -inline -line {^flop (spare_\S+)$} [read $file]] {set name}]
  close $file
  foreach inst $spares {
    if {[is_scan_flop $inst] && [llength [lsearch -all -exact $listed [$inst getName]]] != 1} {
      fail inputs "[$inst getName] is not listed once in $::env(SPARE_CHAINS)"
    }
  }
}

# outputs: open, but the ties feed inputs of their own cluster and a flop's QN feeds scan inputs or a scan output
dict for {cluster cells} $clusters {
  dict for {number inst} $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach sink [sinks_of $iterm] {
        lassign $sink kind what
        if {$kind eq "port"} {
          if {$number ni $flops || ![string match scan_out* $what]} {
            fail outputs "[pin_name $iterm] drives the port $what"
          }
          continue
        }
        set load [$what getInst]
        set load_pin [[$what getMTerm] getName]
        if {$number in $ties} {
          if {![string match spare_${cluster}_* [$load getName]] || $load_pin in {CLK SE SI}} {
            fail outputs "[pin_name $iterm] drives [pin_name $what], which is no tied input of its cluster"
          }
        } elseif {$number in $flops} {
          if {![is_scan_flop $load] || $load_pin ne "SI"} {
            fail outputs "[pin_name $iterm] drives [pin_name $what], which is no scan input"
          }
        } else {
          fail outputs "[pin_name $iterm] drives [pin_name $what]"
        }
      }
    }
  }
}

# place: FIRM, inside the core, on a site of a row in the row's orientation, and overlapping no other cell
set core [$block getCoreArea]
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set cells_at {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[$inst isPlaced]} {
    dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach inst $spares {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail place "$name is [$inst getPlacementStatus], not FIRM"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail place "$name lies outside the core"
    continue
  }
  set on_site 0
  if {[dict exists $rows_at [$box yMin]]} {
    foreach row [dict get $rows_at [$box yMin]] {
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] && ([$box xMin] - [$row_box xMin]) % $site == 0 \
        && [$inst getOrient] eq [$row getOrient]} {
        set on_site 1
      }
    }
  }
  if {!$on_site} {
    fail place "$name at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient] is on no site of a row"
  }
  foreach entry [dict get $cells_at [$box yMin]] {
    lassign $entry low high other
    if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} {
      fail place "$name overlaps [$other getName]"
    }
  }
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$macro_box xMin] < [$box xMax] && [$macro_box xMax] > [$box xMin] && [$macro_box yMin] < [$box yMax] \
      && [$macro_box yMax] > [$box yMin]} {
      fail place "$name overlaps [$macro getName]"
    }
  }
}

# cluster: every cell within 5 um of its cluster's centre, taken as the mean of its cells' centres
set centers {}
dict for {cluster cells} $clusters {
  set xs [lmap inst [dict values $cells] {lindex [center $inst] 0}]
  set ys [lmap inst [dict values $cells] {lindex [center $inst] 1}]
  set center_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set center_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  dict set centers $cluster [list $center_x $center_y]
  foreach inst [dict values $cells] x $xs y $ys {
    set distance [expr {hypot($x - $center_x, $y - $center_y) / $dbu}]
    if {$distance > $cluster_um} {
      fail cluster [format "%s stands %.1f um from the centre of cluster %d, more than %.0f um" [$inst getName] $distance \
        $cluster $cluster_um]
    }
  }
}

# pitch: every standard cell of the level within 30 um of a cluster's centre, centre to centre
set farthest 0.0
set farthest_cell ""
set beyond 0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $physical_types} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  lassign [center $inst] x y
  set nearest ""
  foreach place [dict values $centers] {
    set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set nearest [expr {$nearest / $dbu}]
  if {$nearest > $reach_um} {
    incr beyond
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_cell [$inst getName]
  }
}
report spare_reach_um [format %.2f $farthest]
report spare_reach_cell $farthest_cell
if {$beyond} {
  fail pitch [format "%d cells stand more than %.0f um from every cluster, %s at %.2f um" $beyond $reach_um \
    $farthest_cell $farthest]
}

# area: the spares' share of the level's cell area, spares included
set share [expr {100.0 * $spare_area / $cell_area}]
report spare_area_um2 [format %.2f $spare_area]
report spare_cell_area_um2 [format %.1f $cell_area]
report spare_share_pct [format %.3f $share]
if {$share < $share_low || $share > $share_high} {
  fail area [format "the spares take %.3f%% of the cell area, outside %.1f%% to %.1f%%" $share $share_low $share_high]
}

foreach failure $failures {
  puts "FAIL $failure"
}
foreach key {names inputs outputs place cluster pitch area} {
  if {![llength [lsearch -all -glob $failures "$key: *"]]} {
    puts "PASS $key"
  }
}
exit [expr {[llength $failures] > 0}]
