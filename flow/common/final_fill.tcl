source $::env(SCRIPTS_DIR)/load.tcl
load_design final_routed.odb 5_route.sdc
set block [ord::get_db_block]
read_sdc $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]

filler_placement $::env(FILL_CELLS)
source $::env(FLOW_COMMON)/connect.tcl
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# the method and totals follow the rounds' own lines in the record
set record_file $::env(RESULTS_DIR)/final_route.txt
set record [open $record_file]
set lines [split [read $record] "\n"]
close $record
set router 0
set rounds 0
set every 0
set rerouted {}
set changed 0
foreach line $lines {
  if {![regexp {^round (\S+) nets (\d+) router_s (\S+)(?: held_changed (\d+))?$} $line -> round nets seconds held]} {
    continue
  }
  set router [expr {$router + $seconds}]
  if {$held ne ""} {
    incr changed $held
  }
  if {$round eq "all"} {
    set every $nets
    continue
  }
  incr rounds
  set list_file [open $::env(RESULTS_DIR)/final_nets_$round.txt]
  foreach name [split [string trim [read $list_file]] "\n"] {
    dict set rerouted $name 1
  }
  close $list_file
}
if {$every} {
  set method full
  set nets_rerouted $every
} elseif {$rounds} {
  set method held
  set nets_rerouted [expr {[dict size $rerouted] + $changed}]
} else {
  set method none
  set nets_rerouted 0
}
set record [open $record_file a]
puts $record "method $method"
puts $record "nets_rerouted $nets_rerouted"
puts $record [format "router_s %.0f" $router]
close $record
utl::info FLW 1020 [format "final route: method %s, %d held-wire rounds, %d nets rerouted, router %.0f s" \
  $method $rounds $nets_rerouted $router]

# the extracted result, for the record
# the extraction rewrites the wires in memory, so it follows the write
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/final_after.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/final_after.spef
}
report_worst_slack -max
report_worst_slack -min
