set root [file dirname [file dirname [file normalize [info script]]]]
set results [file normalize $::env(HOLD_RESULTS)]
file mkdir $results

foreach library $::env(HOLD_LIBERTY) {
  read_liberty $library
}
read_db $::env(HOLD_DATABASE)
set block [ord::get_db_block]
set design [$block getName]
if {[llength [get_cells -quiet -filter "ref_name == iopmp_slice" *]] && [get_lib_cells -quiet */iopmp_slice] eq ""} {
  error "the database holds iopmp_slice instances, and no view of the slice was read"
}

# hold buffers as the flow names them, and the library's delay cells wherever they stand
proc is_hold_buffer {inst} {
  expr {[regexp {(^|/)hold\d+$} [get_full_name $inst]] || [string match HB* [get_property $inst ref_name]]}
}

if {[info exists ::env(HOLD_REMOVE_BUFFERS)]} {
  set removed [lmap inst [sta::network_leaf_instances] { expr {[is_hold_buffer $inst] ? $inst : [continue]} }]
  # each buffer goes as an argument of its own, since a single list argument makes the command remove every buffer
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "HOLD removed [llength $removed]"
}

# parasitics, ahead of the constraints, whose at_mean_arrival times the layout
# the extraction divides its names with '|', so the '/' in the layout's names must not split them while it is read
if {$::env(HOLD_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HOLD_SPEF)] 1]
  read_spef $::env(HOLD_SPEF)
  sta::set_path_divider /
} else {
  source $root/flow/common/parasitics.tcl
  estimate_parasitics -placement
}

# constraints of the level, with the tree built unless the database has none yet
set tree [expr {[llength [get_cells -quiet -hierarchical {clkbuf_* clock_*}]] > 0}]
if {$tree} {
  set ::clock_tree_built 1
}
cd $root
if {$::env(HOLD_SDC) ne ""} {
  source $::env(HOLD_SDC)
} else {
  source constraints/$design.sdc
}
cd $results
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps -capacitance fF
puts "HOLD design $design"
puts "HOLD tree $tree"

# clock leaf of a register clock pin, as its net in the layout and the cell that drives it
proc clock_leaf {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver -
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  list [string map {\\ {}} [$net getName]] [string map {\\ {}} $driver]
}

proc clock_pin_fields {pin side} {
  if {$pin eq "" || [get_property $pin is_port]} {
    return [list [expr {$pin eq "" ? "-" : [get_full_name $pin]}] - - -]
  }
  concat [get_full_name $pin] [clock_leaf $pin] [format %.1f [get_property $pin arrival_${side}_rise]]
}

# the input of a pin's cell that carries a clock, or nothing for a port
proc clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[llength [get_property $other clocks]]} {
      return $other
    }
  }
  return ""
}

# launch and capture clock pins of a hold path, with their leaves and early and late clock arrivals
# a port launches from the register that its input delay refers to; the path end is read first, because a
# later pin query can free it
proc path_fields {end} {
  set slack [format %.1f [sta::time_sta_ui [$end slack]]]
  set start [get_property $end startpoint]
  set clock [get_property $end startpoint_clock]
  set pin [$end pin]
  set launch [clock_pin $start]
  set launch_fields [clock_pin_fields $launch min]
  if {$launch eq ""} {
    set launch_fields [list [get_full_name $start] - - -]
    set chosen [array names ::clock_arrival::chosen [get_name $clock],*]
    if {[llength $chosen] == 1} {
      set reference [clock_pin_fields $::clock_arrival::chosen([lindex $chosen 0]) min]
      set launch_fields [linsert [lrange $reference 1 end] 0 "[get_full_name $start] by [lindex $reference 0]"]
    }
  }
  concat $slack $launch_fields [clock_pin_fields [clock_pin $pin] max]
}
