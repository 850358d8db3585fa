# last pass of the ECO's route with every wire regular, so that the router sees the corners of held wires too
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(ECO_CLEAN_DEF)
set block [ord::get_db_block]

set kept {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set kept [$net getName] [list [$wire length] [$wire count]]
  }
}

# guides for every net; the router keeps the wires and reworks them only at its markers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(BLOCK_FLOW)/route_layers.tcl
global_route -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_clean_drc.rpt -verbose 1

set reworked {}
dict for {name shape} $kept {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count]] ne $shape} {
    lappend reworked $name
  }
}
utl::info FLW 967 "the last pass reworked [llength $reworked] of [dict size $kept] wires: [lsort $reworked]"
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DB)
