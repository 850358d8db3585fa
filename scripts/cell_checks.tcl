set check $::env(CELL_CHECK)
set failures {}

# fill, decap, taps and end caps serve the rows and not the logic, so the cell figures leave them out
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc fail {key text} {
  lappend ::failures "$key: $text"
}

proc report {key value} {
  puts "$key=$value"
}

proc open_block {path} {
  if {![file isfile $path]} {
    puts "FAIL database: $path does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc area {block master} {
  expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}
}

# repair_timing -hold names its buffers hold<n>, and puts them inside a module when the netlist keeps its hierarchy
proc is_hold {inst} {
  regexp {(^|/)hold\d+$} [$inst getName]
}

proc is_buffer {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|HB)} [$master getName]]}
}

# cell counts and areas of one level, its macros and hardened blocks left out
proc census {block} {
  set figures [dict create]
  foreach key {cells cell_area physical physical_area hold hold_area slvt slvt_physical} {
    dict set figures $key 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [area $block $master]
    set slvt [regexp {_SL$} [$master getName]]
    if {[$master getType] in $::physical_types} {
      dict incr figures physical
      dict set figures physical_area [expr {[dict get $figures physical_area] + $cell_area}]
      dict incr figures slvt_physical $slvt
      continue
    }
    dict incr figures cells
    dict set figures cell_area [expr {[dict get $figures cell_area] + $cell_area}]
    dict incr figures slvt $slvt
    if {[is_hold $inst]} {
      if {![is_buffer $master]} {
        fail hold "[$inst getName] is named as a hold buffer but is a [$master getName]"
      }
      dict incr figures hold
      dict set figures hold_area [expr {[dict get $figures hold_area] + $cell_area}]
    }
  }
  return $figures
}

proc percent {part whole} {
  if {$whole == 0} {
    return 0.00
  }
  format %.2f [expr {100.0 * $part / $whole}]
}

# hold buffer area and SLVT count against the specification's limits
proc judge {scope figures} {
  dict with figures {
    set all_area [expr {$cell_area + $physical_area}]
    set hold_pct [percent $hold_area $cell_area]
    set slvt_pct [percent $slvt $cells]
    report ${scope}_cells $cells
    report ${scope}_cell_area_um2 [format %.1f $cell_area]
    report ${scope}_hold_buffers $hold
    report ${scope}_hold_area_pct $hold_pct
    report ${scope}_hold_area_pct_all [percent $hold_area $all_area]
    report ${scope}_slvt_pct $slvt_pct
    report ${scope}_slvt_pct_all [percent [expr {$slvt + $slvt_physical}] [expr {$cells + $physical}]]
  }
  if {$hold_pct >= 10.0} {
    fail ${scope}_hold "hold buffers take $hold_pct% of the cell area, the limit is under 10%"
  }
  if {$slvt_pct > 28.0} {
    fail ${scope}_slvt "$slvt_pct% of the cells are SLVT, the limit is 28%"
  }
}

proc slices_of {block} {
  lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "iopmp_slice" ? $inst : [continue]}
  }
}

proc merge {top slice copies} {
  set flat [dict create]
  dict for {key value} $top {
    dict set flat $key [expr {$value + $copies * [dict get $slice $key]}]
  }
  return $flat
}

switch $check {
  cells {
    set slice_block [open_block $::env(SLICE_DB)]
    set top_block [open_block $::env(TOP_DB)]
    set slice [census $slice_block]
    set top [census $top_block]
    judge slice $slice
    judge top $top

    # release 2.0's goal for the top: at most half of release 1.1's 4,594 hold buffers and delay cells (7.78% of
    # the top's cell area), that is 2,297 and 3.9%; the baseline top T28 has 4,495 (7.62%)
    set top_hold_pct [percent [dict get $top hold_area] [dict get $top cell_area]]
    if {[dict get $top hold] > 2297 || $top_hold_pct > 3.9} {
      fail top_hold_goal "[dict get $top hold] hold buffers take $top_hold_pct% of the top's cell area, the goal\
        is at most 2,297 and 3.9%"
    }

    # flat total, only from the slice that the top was built with
    set copies [llength [slices_of $top_block]]
    if {!$copies} {
      puts "FAIL flat: the top holds no instance of iopmp_slice"
      exit 1
    }
    set die [$slice_block getDieArea]
    set master [[lindex [slices_of $top_block] 0] getMaster]
    if {[$die dx] != [$master getWidth] || [$die dy] != [$master getHeight]} {
      fail flat [format "the slice database is %.3f x %.3f um, the top's slice %.3f x %.3f um" \
        [microns $slice_block [$die dx]] [microns $slice_block [$die dy]] \
        [microns $top_block [$master getWidth]] [microns $top_block [$master getHeight]]]
    }
    report flat_slices $copies
    judge flat [merge $top $slice $copies]
  }

  channels {
    set block [open_block $::env(TOP_DB)]
    set core [$block getCoreArea]
    set slices [slices_of $block]
    report top_slices [llength $slices]
    if {[llength $slices] != 8} {
      fail channel "[llength $slices] instances of iopmp_slice found, 8 expected"
    }
    if {![llength $slices]} {
      puts "FAIL channel: the top holds no instance of iopmp_slice"
      exit 1
    }

    # the spine is the strip that the outline leaves between the two columns
    set master [[lindex $slices 0] getMaster]
    set axis [expr {([$core xMin] + [$core xMax]) / 2}]
    set spine [expr {[$core dx] - 2 * [$master getWidth]}]
    set widest 0
    set spine_gap 0

    # slices stacked in each column, and beside the spine
    foreach side {west east} {
      set column [lmap inst $slices {
        set box [$inst getBBox]
        expr {(([$box xMin] + [$box xMax]) / 2 < $axis) == ($side eq "west") ? $inst : [continue]}
      }]
      set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
      set previous ""
      foreach inst $column {
        set box [$inst getBBox]
        if {$side eq "west"} {
          set gap [expr {$axis - $spine / 2 - [$box xMax]}]
        } else {
          set gap [expr {[$box xMin] - $axis - $spine / 2}]
        }
        set port [[$inst findITerm check_valid] getBBox]
        if {($side eq "west" && [$port xMax] != [$box xMax]) || ($side eq "east" && [$port xMin] != [$box xMin])} {
          fail orientation "[$inst getName] ([$inst getOrient]) does not face the spine with its port edge"
        }
        set spine_gap [expr {max($spine_gap, abs($gap))}]
        if {$gap > 12 * [$block getDbUnitsPerMicron]} {
          fail channel [format "%s stands %.3f um from the spine's edge, more than 12 um" [$inst getName] \
            [microns $block $gap]]
        } elseif {$gap < 0} {
          fail channel [format "%s reaches %.3f um into the spine" [$inst getName] [microns $block [expr {-$gap}]]]
        }
        if {$previous ne ""} {
          set gap [expr {[$box yMin] - [[$previous getBBox] yMax]}]
          puts [format "channel %s to %s: %.3f um" [$previous getName] [$inst getName] [microns $block $gap]]
          set widest [expr {max($widest, $gap)}]
          if {$gap < 0} {
            fail channel "[$previous getName] and [$inst getName] overlap"
          } elseif {$gap > 12 * [$block getDbUnitsPerMicron]} {
            fail channel [format "%.3f um between %s and %s, more than 12 um" [microns $block $gap] \
              [$previous getName] [$inst getName]]
          }
        }
        set previous $inst
      }
    }
    report top_channel_max_um [format %.3f [microns $block $widest]]
    report top_spine_gap_max_um [format %.3f [microns $block $spine_gap]]
  }

  floorplan {
    set block [open_block $::env(FLOORPLAN_DB)]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # starting utilization, standard cells and SRAMs over the core
    set cell_area 0.0
    set physical_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in $physical_types} {
        set physical_area [expr {$physical_area + [area $block $master]}]
      } else {
        set cell_area [expr {$cell_area + [area $block $master]}]
      }
    }
    set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
    set start [format %.2f [expr {100.0 * $cell_area / $core_area}]]
    report slice_start_utilization_pct $start
    report slice_start_utilization_pct_taps [format %.2f [expr {100.0 * ($cell_area + $physical_area) / $core_area}]]
    if {$start < 53.5 || $start > 54.5} {
      fail utilization "the starting utilization is $start%, not within 53.5% to 54.5%"
    }

    # outline 1.5:1, its short edge the one with the ports
    set width [microns $block [$die dx]]
    set height [microns $block [$die dy]]
    set ratio [expr {max($width, $height) / min($width, $height)}]
    report slice_outline_um [format %.3fx%.3f $width $height]
    report slice_aspect [format %.3f $ratio]
    if {abs($ratio / 1.5 - 1) > 0.01} {
      fail aspect [format "the outline is %.3f x %.3f um, 1:%.3f, not 1.5:1 within 1%%" $width $height $ratio]
    }
    set edges {}
    foreach bterm [$block getBTerms] {
      if {![regexp {^(check|entry|result)_} [$bterm getName]]} {
        continue
      }
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] == [$die xMin]} {
          dict incr edges west
        } elseif {[$box xMax] == [$die xMax]} {
          dict incr edges east
        } elseif {[$box yMin] == [$die yMin]} {
          dict incr edges south
        } elseif {[$box yMax] == [$die yMax]} {
          dict incr edges north
        } else {
          dict incr edges inside
        }
      }
    }
    report slice_port_edges [join [lmap {edge count} $edges {expr {"$edge:$count"}}] ,]
    if {[dict keys $edges] ne "west"} {
      fail edge "the wide ports are not all on the west edge ($edges)"
    }
    if {$height >= $width} {
      fail edge [format "the west edge, %.3f um, is not the short edge" $height]
    }
  }

  case {
    read_db $::env(CASE_SOURCE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    switch $::env(CASE) {
      hold - hold_goal {
        # hold buffers of the flow's own master added until they take 11% of the cell area, or 4% for the goal
        set share [expr {$::env(CASE) eq "hold" ? 0.11 : 0.04}]
        set figures [census $block]
        set buffer [[lindex [lmap inst [$block getInsts] {expr {[is_hold $inst] ? $inst : [continue]}}] 0] getMaster]
        set each [area $block $buffer]
        set count [expr {int(ceil(($share * [dict get $figures cell_area] - [dict get $figures hold_area]) / \
          ((1 - $share) * $each)))}]
        if {$::env(CASE) eq "hold_goal"} {
          set count [expr {max($count, 2298 - [dict get $figures hold])}]
        }
        set last 0
        foreach inst [$block getInsts] {
          if {[regexp {hold(\d+)$} [$inst getName] -> number]} {
            set last [expr {max($last, $number)}]
          }
        }
        for {set index 1} {$index <= $count} {incr index} {
          odb::dbInst_create $block $buffer hold[expr {$last + $index}]
        }
        puts "bad case: $count hold buffers ([$buffer getName]) added"
      }
      slvt {
        # every RVT logic cell swapped for its SLVT twin
        read_lef -library [lindex [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_*.lef] 0]
        set count 0
        foreach inst [$block getInsts] {
          set master [$inst getMaster]
          if {[$master getType] in $physical_types || ![regexp {^(.*)_R$} [$master getName] -> base]} {
            continue
          }
          set twin [[ord::get_db] findMaster ${base}_SL]
          if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr count
          }
        }
        puts "bad case: $count RVT cells swapped for SLVT"
      }
      channel {
        # one slice moved 5 um north
        set inst [$block findInst u_slice_5]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 5 * $dbu}]
        $inst setPlacementStatus FIRM
        puts "bad case: u_slice_5 moved 5 um north"
      }
      orientation {
        # one west slice left unmirrored, its ports facing the core edge
        set inst [$block findInst u_slice_2]
        set box [$inst getBBox]
        set left [$box xMin]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $left - [$box xMin]}] $y
        $inst setPlacementStatus FIRM
        puts "bad case: u_slice_2 placed R0 in its own place"
      }
      utilization - aspect - edge {
        # the outline and core resized about the core's origin, cells and pins left where they are
        set die [$block getDieArea]
        set core [$block getCoreArea]
        set margin [expr {[$core xMin] - [$die xMin]}]
        switch $::env(CASE) {
          utilization {
            set width [expr {round(1.02 * [$core dx])}]
            set height [expr {round(1.02 * [$core dy])}]
          }
          aspect {
            set stretch [expr {sqrt(1.6 / (double([$die dx]) / [$die dy]))}]
            set width [expr {round([$core dx] * $stretch)}]
            set height [expr {round([$core dy] / $stretch)}]
          }
          edge {
            set width [$core dy]
            set height [$core dx]
          }
        }
        $block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
        $block setCoreArea [odb::new_Rect $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
        puts [format "bad case: core %.3f x %.3f um" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
      }
    }
    write_db $::env(CASE_DB)
    exit 0
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS $check"
