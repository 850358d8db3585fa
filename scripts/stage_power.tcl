source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# wires as the stage has them: global routes rebuilt with the stage's settings, routed wires extracted
switch -glob $::env(POWER_DB) {
  5_1_grt.odb {
    source $::env(FASTROUTE_TCL)
    source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
    global_route
    estimate_parasitics -global_routing
  }
  [56]_*.odb {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  default {
    estimate_parasitics -placement
  }
}

# the workload's toggle rates by pin, from a sign-off run's activity; pins that it does not name are propagated
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
report_power
