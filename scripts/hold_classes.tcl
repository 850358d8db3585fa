source [file join [file dirname [file normalize [info script]]] hold_timing.tcl]

proc is_buffer {inst} {
  set cell [get_lib_cells -quiet -of_objects $inst]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# input pins reached from a pin through buffers, hold buffers included
proc served {pin} {
  set found {}
  foreach load [get_fanout -from $pin -flat -pin_levels 1] {
    if {$load eq $pin || [get_property $load direction] eq "output"} {
      continue
    }
    if {[get_property $load is_port]} {
      lappend found $load
      continue
    }
    set inst [get_cells -of_objects $load]
    if {[is_buffer $inst]} {
      lappend found {*}[served [get_pins -of_objects $inst -filter "direction == output"]]
    } else {
      lappend found $load
    }
  }
  return $found
}

proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return other
  }
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  if {[get_property $pin lib_pin_name] eq "SI" && [string match SDF* $cell]} {
    return scan_input
  }
  if {$cell eq "iopmp_slice"} {
    return slice_input
  }
  if {$cell eq "fakeram7_64x256"} {
    return sram_input
  }
  if {[string match *u_port_buffer* [get_full_name $inst]] && [regexp {^(SDF|DFF)} $cell]} {
    return port_buffer_register
  }
  return other
}

proc hold_slack {pin} {
  set slacks [lmap side {rise fall} { get_property $pin slack_min_$side }]
  tcl::mathfunc::min {*}[lmap slack $slacks { expr {[string is double -strict $slack] ? $slack : 1e30} }]
}

# every hold buffer, the endpoints it serves and the class of the worst of them
# an endpoint behind logic rather than buffers counts by the endpoints of that logic
set buffers [open $results/buffers.tsv w]
set endpoints {}
set count 0
foreach inst [sta::network_leaf_instances] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr count
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set ends {}
  foreach pin [served $output] {
    set beyond [get_fanout -from $pin -flat -endpoints_only]
    if {[llength $beyond] == 0 || $pin in $beyond} {
      lappend ends $pin
    } else {
      lappend ends {*}$beyond
    }
  }
  set worst ""
  set worst_slack 1e30
  set classes {}
  foreach pin $ends {
    set slack [hold_slack $pin]
    dict set classes [endpoint_class $pin] 1
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $pin
      set worst_slack $slack
    }
  }
  set cell [get_lib_cells -of_objects $inst]
  if {$worst eq ""} {
    puts $buffers [join [list [get_full_name $inst] [get_name $cell] [get_property $cell area] unserved 0 - -] \t]
    continue
  }
  set class [endpoint_class $worst]
  dict set endpoints [get_full_name $worst] [list $worst $class]
  set slack [expr {$worst_slack < 1e29 ? [format %.1f $worst_slack] : "untimed"}]
  puts $buffers [join [list [get_full_name $inst] [get_name $cell] [get_property $cell area] $class [llength $ends] \
    [get_full_name $worst] $slack [join [dict keys $classes] ,]] \t]
}
close $buffers
puts "HOLD buffers $count"

# worst hold path to the endpoints of each class
set worst [open $results/worst.tsv w]
set by_class {}
dict for {name entry} $endpoints {
  lassign $entry pin class
  dict lappend by_class $class $pin
}
dict for {class pins} $by_class {
  set ends [find_timing_paths -path_delay min -to $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    continue
  }
  set pin [[lindex $ends 0] pin]
  puts $worst [join [concat $class [get_full_name $pin] [path_fields [lindex $ends 0]]] \t]
  report_checks -path_delay min -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $results/worst_$class.rpt
}
close $worst
puts "HOLD done"
