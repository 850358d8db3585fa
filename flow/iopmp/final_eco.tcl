source $::env(SCRIPTS_DIR)/load.tcl
load_design final_routed.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  return [expr {abs($x - $other_x) + abs($y - $other_y)}]
}

# a buffer of the clock tree's kind at a place, between a net and the given input pins
proc clock_buffer {name master x y net pins} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1047 "no buffer $name could be made"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return $inst
}

# spare flops that took a leaf far from them, as in the register-free strip of the spine, broke the 60 ps clock
# slew at their own clock pins and at the leaf's registers (T36: 97 ps at spare_13_8/CLK, 74 ps at u_merge
# registers); each cluster of them gets a buffer beside it, and a leaf with registers of its own drives its far
# loads through a buffer beside its driver
set far [expr {20 * $dbu}]
set far_spares {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}]
  if {[llength $driver] != 1} {
    utl::error FLW 1040 "[$inst getName] has no single clock driver"
  }
  if {[distance $inst [lindex $driver 0]] > $far} {
    dict lappend far_spares [$net getName] $inst
  }
}
set added 0
dict for {name flops} $far_spares {
  set net [$block findNet $name]
  set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
  set clusters {}
  foreach flop $flops {
    regexp {^spare_(\d+)_\d+$} [$flop getName] -> cluster
    dict lappend clusters $cluster $flop
  }
  dict for {cluster members} $clusters {
    lassign [[lindex $members 0] getLocation] x y
    clock_buffer clock_spare_${cluster}_$added BUFx4f_ASAP7_75t_L $x $y $net \
      [lmap flop $members {$flop findITerm CLK}]
    incr added
  }
  set near_registers 0
  set far_loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    if {[distance [$term getInst] $driver] > $far} {
      lappend far_loads $term
    } elseif {[[[$term getInst] getMaster] isSequential]} {
      incr near_registers
    }
  }
  if {$near_registers && [llength $far_loads]} {
    lassign [$driver getLocation] x y
    clock_buffer clock_spare_leaf_$added BUFx12f_ASAP7_75t_L $x $y $net $far_loads
    incr added
  }
}
utl::info FLW 1041 "[dict size $far_spares] leaves with far spare flops, $added clock buffers added"
estimate_parasitics -placement
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}

# the slew misses of the route of every net, on their extracted wires, and the hold of the spare flops' hops;
# the changed leaves keep the extracted wire to their far loads, so the data repair must not buffer them
set clock_nets [lmap name [dict keys $far_spares] {$block findNet $name}]
foreach inst [$block getInsts] {
  if {[string match clock_spare_* [$inst getName]]} {
    lappend clock_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 30 -cap_margin 20
foreach net $clock_nets {
  $net setDoNotTouch 0
}
source $::env(FLOW_COMMON)/hold_repair.tcl
set_clock_uncertainty -hold 18 [get_pins u_slice_*/clk]
repair_hold 10
unset_clock_uncertainty -hold [get_pins u_slice_*/clk]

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
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route.rpt -verbose 1} message]} {
    break
  }
  # the error itself carries only its code, so the pin is read from the run's log
  set pin ""
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).tmp.log
  if {[file exists $log_file]} {
    set log [open $log_file]
    foreach line [split [read $log] "\n"] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin
    }
    close $log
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
