source [file join [file dirname [file normalize [info script]]] hold_timing.tcl]

if {[info exists ::env(HOLD_REMOVE_BUFFERS)]} {
  set left [llength [lmap inst [sta::network_leaf_instances] { expr {[is_hold_buffer $inst] ? $inst : [continue]} }]]
  puts "HOLD left $left"
}

# scan input of every scan flop
set inputs {}
foreach inst [sta::network_leaf_instances] {
  if {![string match SDF* [get_property $inst ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend inputs $pin
    }
  }
}
puts "HOLD flops [llength $inputs]"

# worst hold path into each scan input, read out before any other query frees the path ends
set found {}
foreach end [find_timing_paths -path_delay min -to $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  lappend found [list [$end pin] [sta::time_sta_ui [$end slack]] [get_property $end startpoint]]
}

set hops [open $results/hops.tsv w]
set timed {}
foreach entry $found {
  lassign $entry pin slack start
  dict set timed [get_full_name $pin] 1
  set launch [clock_pin $start]
  set capture [clock_pin $pin]
  set launch_cell [expr {$launch eq "" ? [get_full_name $start] : [get_full_name [get_cells -of_objects $launch]]}]
  puts $hops [join [concat [format %.1f $slack] $launch_cell [get_full_name [get_cells -of_objects $pin]] \
    [lrange [clock_pin_fields [expr {$launch eq "" ? $start : $launch}] min] 1 end] \
    [lrange [clock_pin_fields $capture max] 1 end]] \t]
}
close $hops

set untimed [open $results/untimed.txt w]
foreach pin $inputs {
  if {![dict exists $timed [get_full_name $pin]]} {
    puts $untimed [get_full_name $pin]
  }
}
close $untimed
puts "HOLD done"
