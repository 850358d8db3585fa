source $::env(FLOW_COMMON)/parasitics.tcl
