# the haul up the spine and the reset and scan enable nets to the slices are long wires, so they get repeaters
# every 100 um, and setup is repaired against ideal clocks ahead of legalization
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing_helper -setup

source $::env(FLOW_COMMON)/connect.tcl
