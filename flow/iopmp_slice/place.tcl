# spare cells, fixed before legalization
source $::env(FLOW_COMMON)/spares.tcl

# chains by location, once every flop has its place
source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/connect.tcl
