# last repair on the routed top from its extracted wires, then routing of what the repair changed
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
write_spef $::env(RESULTS_DIR)/eco_before.spef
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
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min

# the stage has no filler list of its own, so the routed database's filler masters fill the rows again
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
if {![dict size $fillers]} {
  utl::error FLW 971 "the routed database holds no filler cell"
}
remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(BLOCK_FLOW)/route_layers.tcl
global_route -start_incremental

# cells before the repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# the final stage loads no cell restrictions, and without them the first ECO put an HB1xp67 delay cell
# on a spine repeater (536 ps of slew), so the flow's list is passed in again
set_dont_use $::env(ECO_DONT_USE)

# margins in percent of the limits and in ps, for the extraction's distance from sign-off's and for the
# placement estimate of a repaired net against its routed wire
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 40 -skip_pin_swap -verbose

# the slice's view lets an input change as early as its own 15 ps hold margin allows, and T23 broke the slice's
# 30 ps early budget by up to 3.5 ps at a 10 ps margin here; a hold uncertainty of 18 ps on the slices' clock
# pins (the SDC's 8 ps and 10 more) repairs the slice inputs to 20 ps for this repair only, since T24, which
# repaired every path to 20 ps, put in 1,557 hold buffers and took the top's hold buffers to 10.13% of its area
set_clock_uncertainty -hold 18 [get_pins u_slice_*/clk]
repair_timing -hold -hold_margin 10 -verbose
unset_clock_uncertainty -hold [get_pins u_slice_*/clk]

# legalization moves only the cells that the repair added or resized
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $placed $name] && [lrange [dict get $placed $name] 0 1] eq $now} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
set removed 0
dict for {name cell} $placed {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
utl::info FLW 972 "the repair added or changed [llength $changed] cells and removed $removed"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ECO_ROUTE_ALL = 1 clears every signal and clock wire ahead of the incremental global route, as run T20 did, and
# the router lays every net anew; the make rule sets it where the stage stopped on a pin without access (FLW-0976)
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
set nothing [expr {![llength $changed] && !$removed}]
if {$route_all && !$nothing} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 977 "wires of $cleared nets cleared, every net is routed again from its guides"
  global_route -end_incremental
} else {
  # the incremental router destroys the wires of exactly the nets whose pins changed or moved; congestion must
  # not pull in the nets around them, because each one pulled in would lose its wire too
  global_route -end_incremental -allow_congestion

  # a kept wire beside a resized cell can leave a neighbour's pin without an access point, and the router then
  # stops with DRT-1231 (S6: the scan enable pin of a source table flop), so every net of the cells beside a
  # changed cell is routed again from its guide as well
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {5 * $dbu}]
  set reach [expr {2 * $dbu}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend bins "$x [expr {[$box yMin] / $row_height}]" $inst
    }
  }
  set neighbours {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x_low [expr {[$box xMin] - $reach}]
    set x_high [expr {[$box xMax] + $reach}]
    set y_low [expr {[$box yMin] - $row_height}]
    set y_high [expr {[$box yMax] + $row_height}]
    for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
      for {set y [expr {$y_low / $row_height}]} {$y <= $y_high / $row_height} {incr y} {
        if {![dict exists $bins "$x $y"]} {
          continue
        }
        foreach other [dict get $bins "$x $y"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high &&
              [$other_box yMax] >= $y_low && [$other_box yMin] <= $y_high} {
            dict set neighbours [$other getName] $other
          }
        }
      }
    }
  }
  set cleared {}
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        dict set cleared [$net getName] 1
      }
    }
  }
  utl::info FLW 978 "wires of [dict size $cleared] nets on [dict size $neighbours] cells beside the changed ones cleared"
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
if {$nothing} {
  utl::info FLW 973 "ECO changed nothing, routing skipped"
} elseif {$route_all} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
} else {
  utl::info FLW 974 "$unrouted nets to route after the repair, the rest keep their wires"
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set kept [$net getName] [list [$wire length] [$wire count]]
    }
  }

  # nets with wires are left alone in the first passes, and later passes rework only the kept wires at markers
  if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1} failure]} {
    if {[string match *1231* $failure]} {
      utl::error FLW 976 "the router stopped on a pin without an access point beside the repair, so the stage runs again with ECO_ROUTE_ALL=1"
    }
    error $failure
  }

  set reworked 0
  dict for {name shape} $kept {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $shape} {
      incr reworked
    }
  }
  utl::info FLW 975 "the router laid $unrouted nets and reworked $reworked of [dict size $kept] kept wires"
}

filler_placement [dict keys $fillers]
source $::env(FLOW_COMMON)/connect.tcl
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the extracted result, for the record
# the extraction rewrites the wires in memory, so it follows the write
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
