# release 1.1: the 4 KB page rule patched into release 1.0's routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# the technology LEF gives the cuts no resistance, which the platform's RC settings put at these values
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# release 1.0's extracted wires, and placement estimates for the nets that the patch makes
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
report_worst_slack -max
report_worst_slack -min
set limits_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# the start, for the list of changed nets
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

source $::env(BLOCK_FLOW)/page_patch.tcl

# the repair may size and buffer only what the patch adds
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set fillers [[$inst getMaster] getName] 1
  } elseif {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch true
  }
}

# new cells start at the mean of the pins that they connect, and the fill there makes room for them
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legalized {}
proc place_new_cells {} {
  global block dbu row_height start_cells legalized
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![dict exists $legalized [$inst getName]]} {
      lappend new $inst
      dict set legalized [$inst getName] 1
    }
  }
  if {![llength $new]} {
    return
  }
  foreach inst $new {
    if {[$inst isPlaced]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
          set box [[$other getInst] getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    if {![llength $xs]} {
      utl::error FLW 984 "new cell [$inst getName] has no placed neighbour"
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }

  # fill in the new cell's rows within 1.5 um of it is removed, and only new cells are legalized
  set reach_x [expr {3 * $dbu / 2}]
  set reach_y 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach cell $new {
      set near [$cell getBBox]
      if {[$box xMax] > [$near xMin] - $reach_x && [$box xMin] < [$near xMax] + $reach_x &&
          [$box yMax] > [$near yMin] - $reach_y && [$box yMin] < [$near yMax] + $reach_y} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 985 "[llength $new] new cells placed in the room of $removed fill cells"
}
place_new_cells

# setup repair of what the patch added; every start cell is held by dont_touch, so only the new cells are sized,
# and buffering is left out because the resizer stops on a net whose loads it may not touch (RSZ-3006)
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
set_dont_use $::env(ECO_DONT_USE)
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
place_new_cells
report_worst_slack -max
report_worst_slack -min

# the patch may add no slew or capacitance violation
set limits_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
utl::info FLW 988 "slew and capacitance violations: $limits_before before the patch, $limits_after after it"
foreach before $limits_before after $limits_after {
  if {$after > $before} {
    report_check_types -max_slew -max_capacitance -violators
    utl::error FLW 989 "the patch added a slew or capacitance violation"
  }
}

# fill again with the start's filler masters, then supplies
filler_placement [dict keys $fillers]
source $::env(FLOW_COMMON)/connect.tcl
check_placement -verbose

# nets whose pins changed lose their wires and are routed again
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    lappend changed $name
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict get $start_cells [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $name
      break
    }
  }
}

# a held M2 wire over a new cell would leave its pins without access, so the nets with M2 or V1 shapes over a
# changed cell are routed again as well; they are sought among the nets with a pin within 15 um
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isFiller] && (![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]])} {
    lappend moved [$inst getBBox]
  }
}
set search [expr {15 * $dbu}]
set over {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set close 0
  foreach cell $moved {
    if {[$box xMax] >= [$cell xMin] - $search && [$box xMin] <= [$cell xMax] + $search &&
        [$box yMax] >= [$cell yMin] - $search && [$box yMin] <= [$cell yMax] + $search} {
      set close 1
      break
    }
  }
  if {!$close} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin [$net getWire]
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$shape getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} {
          continue
        }
        foreach cell $moved {
          if {[$shape xMax] > [$cell xMin] && [$shape xMin] < [$cell xMax] &&
              [$shape yMax] > [$cell yMin] && [$shape yMin] < [$cell yMax]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          break
        }
      }
    }
    if {$hit} {
      dict set over [$net getName] 1
    }
  }
}
utl::info FLW 987 "[dict size $over] held nets have M2 wire over a changed cell: [dict keys $over]"
lappend changed {*}[dict keys $over]

foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 986 "[llength $changed] nets changed: [lsort $changed]"
set list_file [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
puts $list_file [join [lsort $changed] "\n"]
close $list_file

foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
orfs_write_db $::env(RESULTS_DIR)/eco_placed.odb
write_def $::env(RESULTS_DIR)/eco_placed.def
