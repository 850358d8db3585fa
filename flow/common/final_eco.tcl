source $::env(SCRIPTS_DIR)/load.tcl
load_design final_routed.odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# extracted wires, as in the final stage's repair
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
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
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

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

# the slew and setup misses that the route of every net leaves on its extracted wires (T36: 12 pins, up to 431 ps
# of slew at SS; S29: one endpoint 1.2 ps short at SS in sign-off, where the final stage's estimate had +15.0 ps);
# these wires read as sign-off reads them (-1.20 ps on S29's path in both), so the margins only cover the changed
# nets' new wires, and S29E's 30% slew margin put 84 buffers on nets that sign-off passed, which broke the cell
# area and power goals; the setup margin is release 2.0's goal of +10 ps
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_pin_swap -verbose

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
utl::info FLW 1042 "the ECO added or changed [llength $changed] cells"
if {[llength $changed]} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  report_worst_slack -max
  report_worst_slack -min

  # every net whose pins changed, or that reaches a cell that moved, is routed again
  set routed {}
  foreach inst $changed {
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
  foreach name [dict keys $routed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 1043 "[dict size $routed] nets to route"
  global_route -end_incremental

  # the router can stop on a pin without an access point on a net that was not touched; that net's wire is then
  # routed again as well
  set_thread_count $::env(NUM_CORES)
  for {set attempt 1} {1} {incr attempt} {
    # the error itself carries only its code and the piped log lags behind, so the router's messages are kept
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pin ""
    foreach line [split $output "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    if {$attempt == 3 || $message ne "DRT-1231" || $pin eq ""} {
      utl::error FLW 1044 "ECO route stopped: $message"
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1046 "ECO route stopped at $pin, which is not in the design"
    }
    set wire [[[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::warn FLW 1045 "ECO route attempt $attempt stopped at $pin, whose net is routed again"
  }
} else {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}
orfs_write_db $::env(RESULTS_DIR)/eco_routed.odb

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_COMMON)/connect.tcl
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
