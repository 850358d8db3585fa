set root [file dirname [file dirname [file normalize [info script]]]]
set results [file normalize $::env(FLAT_RESULTS)]
set top_spef $::env(FLAT_TOP_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
file mkdir $results

proc pin_timing {pin} {
  lmap property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                 slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    get_property $pin $property
  }
}

foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# slice alone under its own constraints, which set the frame of its port budgets
# its input and output delays count from the clock edge at the register that at_mean_arrival picks
if {[info exists ::env(FLAT_SLICE_ALONE)]} {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  link_design iopmp_slice
  read_spef $slice_spef
  set ::clock_tree_built 1
  cd $root
  source constraints/iopmp_slice.sdc
  cd $results
  set_operating_conditions -analysis_type on_chip_variation
  set_cmd_units -time ps -capacitance fF

  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "the slice's constraints name [llength $chosen] reference registers for clk"
  }
  set reference $::clock_arrival::chosen([lindex $chosen 0])
  set ports [open $results/ports.tsv w]
  puts $ports [join [concat reference clk [get_full_name $reference] [pin_timing $reference]] \t]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    set direction [get_property $port direction]
    puts $ports [join [concat $direction $name $name [pin_timing [sta::get_port_pin $port]]] \t]
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "the slice has no net named after its port $name"
    }
    foreach pin [get_pins -of_objects $net] {
      set role [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
      if {($direction eq "input") == ($role eq "load")} {
        puts $ports [join [concat $role $name [get_full_name $pin] [pin_timing $pin]] \t]
      }
    }
  }
  close $ports
  exit
}

# the slice is read last, because a later module of the same name replaces an earlier one without a word
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design iopmp

set slices [get_cells -filter "ref_name == iopmp_slice" *]
set slice_names [lmap slice $slices { get_full_name $slice }]
if {[llength $slices] == 0} {
  error "the top netlist holds no iopmp_slice instance"
}
foreach slice $slice_names {
  if {[llength [get_cells -quiet $slice/*]] == 0} {
    error "$slice holds no cells, so the slice netlist was not linked into it"
  }
}

# parasitics, ahead of the constraints, whose at_mean_arrival times the layout and comes after every set_load
# the top's are read first, because a net across the slice edge is joined only when the slice's part follows
if {$top_spef ne ""} {
  read_spef $top_spef
}
foreach slice $slice_names {
  read_spef -path $slice $slice_spef
}

# constraints of the top, with the trees built
set ::clock_tree_built 1
cd $root
source constraints/iopmp.sdc
cd $results

# the top's constraints see no SRAM, so the slice's extra derate on its typical-only view is repeated here
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set_cmd_units -time ps -capacitance fF
set digits 1

# drivers left without parasitics, those of open nets aside
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing [open $results/annotation.tsv w]
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "unannotated"} {
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
      puts $missing "unannotated\t$name"
    }
  } else {
    puts $missing "partial\t$name"
  }
}
close $missing

# every endpoint, for slack, total negative slack and count per clock and check
set endpoints [open $results/endpoints.tsv w]
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set start [get_property $end startpoint]
    puts $endpoints [join [list $side [$end check_role] $clock_name [format %.1f [sta::time_sta_ui [$end slack]]] \
      [get_full_name [$end pin]] [get_full_name $start]] \t]
  }
}
close $endpoints

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits $digits > $results/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits $digits > $results/hold.rpt

# worst paths through the pins that a change names
if {[info exists ::env(FLAT_THROUGH)] && $::env(FLAT_THROUGH) ne ""} {
  set pins [get_pins $::env(FLAT_THROUGH)]
  report_checks -path_delay max -through $pins -format full_clock_expanded -fields {slew cap fanout} \
    -digits $digits > $results/through_setup.rpt
  report_checks -path_delay min -through $pins -format full_clock_expanded -fields {slew cap fanout} \
    -digits $digits > $results/through_hold.rpt
}

# paths across the slice boundary, worst of each kind per instance
set boundary [open $results/boundary.tsv w]
file mkdir $results/boundary
foreach slice $slice_names {
  set inputs [get_pins -of_objects [get_cells $slice] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $slice/clk]]
  set outputs [get_pins -of_objects [get_cells $slice] -filter "direction == output"]
  foreach {direction pins} [list in $inputs out $outputs] {
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      if {[llength $ends] == 0} {
        puts $boundary [join [list $slice $direction $side none] \t]
        continue
      }
      set end [lindex $ends 0]
      puts $boundary [join [list $slice $direction $side [format %.1f [sta::time_sta_ui [$end slack]]] \
        [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]] \t]
      report_checks -path_delay $side -through $pins -format full_clock_expanded -fields {slew cap fanout} \
        -digits $digits > $results/boundary/${slice}_${direction}_$side.rpt
    }
  }
}
close $boundary

# port registers of the slice: registers fed from a functional input, and registers that drive an output
# the union over the instances is taken, because the top leaves the last slice's tail outputs open
proc functional {pins} {
  lmap pin $pins {
    if {[get_name $pin] eq "clk" || [string match scan_* [get_name $pin]]} continue
    set pin
  }
}

set register_clock_pin {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pin [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
}

set port_registers {}
foreach slice $slice_names {
  set inputs [functional [get_pins -of_objects [get_cells $slice] -filter "direction == input"]]
  set outputs [functional [get_pins -of_objects [get_cells $slice] -filter "direction == output"]]
  set prefix [string length $slice/]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock_pin $cell]} {
      dict set port_registers [string range [dict get $register_clock_pin $cell] $prefix end] in 1
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clock_pin $cell]} {
      dict set port_registers [string range [get_full_name $pin] $prefix end] out 1
    }
  }
}

# clock arrival at every register and SRAM clock pin, early and late, rising edge
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  dict set srams [get_full_name $cell] 1
}
set falling [all_registers -fall_clock [all_clocks] -clock_pins]
if {[llength $falling]} {
  error "[llength $falling] registers capture on the falling edge, and the arrival table reads rising edges only"
}

set sinks [open $results/sinks.tsv w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance spine
  set relative $name
  foreach slice $slice_names {
    if {[string first $slice/ $name] == 0} {
      set instance $slice
      set relative [string range $name [string length $slice/] end]
    }
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set kind [expr {[dict exists $srams $cell] ? "sram" : "flop"}]
  set port -
  if {$instance ne "spine" && [dict exists $port_registers $relative]} {
    set port [join [dict keys [dict get $port_registers $relative]] +]
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    puts $sinks [join [list none $instance $kind $port $name - -] \t]
    continue
  }
  foreach clock $clocks {
    puts $sinks [join [list [get_name $clock] $instance $kind $port $name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
  }
}
close $sinks

# slice port pins in every placed context, named as in the slice alone
# an output is timed at its driver and at every load outside the slice, where only the boundary paths pass
set alone [open $::env(FLAT_SLICE_PORTS)]
set alone_rows [lmap line [split [string trim [read $alone]] \n] { split $line \t }]
close $alone
set budget [open $results/budget.tsv w]
foreach slice $slice_names {
  foreach row $alone_rows {
    lassign $row role port name
    if {$role ni {reference load driver}} continue
    set pin [get_pins $slice/$name]
    puts $budget [join [concat $slice $role $port [get_full_name $pin] [pin_timing $pin]] \t]
    if {$role ne "driver"} continue
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      if {[string first $slice/ [get_full_name $load]] != 0} {
        puts $budget [join [concat $slice outside $port [get_full_name $load] [pin_timing $load]] \t]
      }
    }
  }
}
close $budget

report_clock_skew -setup -digits $digits > $results/skew.rpt
report_clock_skew -hold -digits $digits >> $results/skew.rpt
report_clock_latency -digits $digits > $results/latency.rpt
