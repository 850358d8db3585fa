# last repair on the routed top from its extracted wires, then routing again
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

# the technology LEF gives the cuts no resistance, which the platform's RC settings put at these values
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef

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

# the final stage loads no cell restrictions, and without them the first ECO put an HB1xp67 delay cell
# on a spine repeater (536 ps of slew), so the flow's list is passed in again
set_dont_use $::env(ECO_DONT_USE)

# margins in percent of the limits and in ps, for the extraction's distance from sign-off's and for the
# placement estimate of a repaired net against its routed wire
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 25 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement

# the router, given fresh guides for every net, left 707,518 markers at 40% of its first pass against the kept wires,
# so every signal and clock net is laid anew from the guides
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
utl::info FLW 970 "wires of $cleared nets cleared after the repair"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
filler_placement [dict keys $fillers]
source $::env(FLOW_COMMON)/connect.tcl
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the extracted result, for the record
# the extraction drops the router's patches from the database in memory, so it follows the write
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_after.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_after.spef
}
report_worst_slack -max
report_worst_slack -min
