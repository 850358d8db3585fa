source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# the technology LEF gives the cuts no resistance, which the platform's RC settings put at these values
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# the extraction rewrites every wire that it reads and drops the router's patches and end extensions, and the
# router then met the changed wires with 700,000 markers or more, so each wire waits in its net's global wire
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    [odb::dbWire_create $net 1] append $wire
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final_before.spef
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}

# with no estimate set, the repair gave every net that it touched a wire-load model (EST-0027), which reached
# +15.0 ps on paper and -62.1 ps once routed; those nets now get placement estimates, the rest their extracted wires
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/final_before.spef
}
report_worst_slack -max
report_worst_slack -min
remove_fillers

# the resizer reads pin positions from the global router when it weighs removing a buffer, and crashed (signal 11)
# where the router had not been started
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

# pins and cells before the repair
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
proc cell_place {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [cell_place $inst]
}

# the final stage loads no cell restrictions, and without them the first ECO put an HB1xp67 delay cell
# on a spine repeater (536 ps of slew), so the flow's list is passed in again
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_COMMON)/hold_repair.tcl
source $::env(BLOCK_FLOW)/eco.tcl

# legalization moves only the cells that the repair added or resized
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [cell_place $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name place} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 1010 "the repair added or changed [llength $changed] cells and removed $removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_worst_slack -max
report_worst_slack -min

# nets whose pins changed, and every net of a cell that was added, resized or moved
set routed {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [cell_place $inst]} {
    continue
  }
  lappend moved [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set routed [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    dict set routed $name 1
  }
}

# a held M2 wire over a changed cell would leave its pins without access, so the nets with M1 or M2 shapes
# (V1 and V2 included) over one are routed again as well; they are sought among the nets with a pin within about
# 15 um, through bins of that size
set dbu [$block getDbUnitsPerMicron]
set reach [expr {15 * $dbu}]
set bins {}
foreach cell $moved {
  for {set i [expr {[$cell xMin] / $reach - 1}]} {$i <= [$cell xMax] / $reach + 1} {incr i} {
    for {set j [expr {[$cell yMin] / $reach - 1}]} {$j <= [$cell yMax] / $reach + 1} {incr j} {
      dict lappend bins "$i $j" $cell
    }
  }
}
set over {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set cells {}
  for {set i [expr {[$box xMin] / $reach}]} {$i <= [$box xMax] / $reach} {incr i} {
    for {set j [expr {[$box yMin] / $reach}]} {$j <= [$box yMax] / $reach} {incr j} {
      if {[dict exists $bins "$i $j"]} {
        lappend cells {*}[dict get $bins "$i $j"]
      }
    }
  }
  if {![llength $cells]} {
    continue
  }
  set cells [lsort -unique $cells]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]] ||
        [dict exists $over [$net getName]]} {
      continue
    }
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
        foreach cell $cells {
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
utl::info FLW 1011 "[dict size $over] untouched nets have M2 wire over a changed cell"
set routed [dict merge $routed $over]

# a net with one pin has nothing to route
set nets {}
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  lappend nets $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set nets [lsort $nets]
utl::info FLW 1012 "[llength $nets] nets to route, listed in final_nets_1.txt"

set list_file [open $::env(RESULTS_DIR)/final_nets_1.txt w]
puts -nonewline $list_file [join $nets "\n"]
close $list_file
set record [open $::env(RESULTS_DIR)/final_route.txt w]
puts $record "repair cells_changed [llength $changed] cells_removed $removed nets [llength $nets]"
close $record

source $::env(FLOW_COMMON)/connect.tcl
if {[llength $nets]} {
  orfs_write_db $::env(RESULTS_DIR)/final_placed.odb
} else {
  utl::info FLW 1013 "the repair changed nothing, every wire is kept"
  orfs_write_db $::env(RESULTS_DIR)/final_routed.odb
}
