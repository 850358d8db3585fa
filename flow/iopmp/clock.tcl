source $::env(FLOW_COMMON)/spare_clock.tcl
spare_clock_attach

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set axis [expr {([$core xMin] + [$core xMax]) / 2}]
set ::trunk_cell [[ord::get_db] findMaster $::env(TRUNK_CELL)]
set root [[$block findBTerm clk] getNet]
lassign [[$block findBTerm clk] getFirstPinLocation] placed root_x root_y

proc trunk_buffer {name x y input} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::trunk_cell $name]
  $buffer setLocation [expr {round($x) - [$::trunk_cell getWidth] / 2}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  # the net's name differs from its driver's, since a SPEF reader takes a node name that matches an instance for a pin
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# taps of the pairs, level with their slices' clock pins
set pins_of_pair {}
foreach pin $::slice_clock_pins {
  regexp {u_slice_(\d+)} [[$pin getInst] getName] -> index
  dict lappend pins_of_pair [expr {$index / 2}] $pin
}
set tap_y {}
foreach pair [lsort -integer [dict keys $pins_of_pair]] {
  set sum 0
  foreach pin [dict get $pins_of_pair $pair] {
    lassign [$pin getAvgXY] found x y
    set sum [expr {$sum + $y}]
  }
  lappend tap_y [expr {$sum / [llength [dict get $pins_of_pair $pair]]}]
}
if {[llength $tap_y] != 4} {
  utl::error FLW 941 "the trunk expects four slice pairs, found [llength $tap_y]"
}
lassign $tap_y tap_0 tap_1 tap_2 tap_3

# a root buffer beside the pin keeps the port's driver off the spine's tree and the trunk's long wire
set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set root [trunk_buffer clock_root $root_x [expr {$root_y + 2 * $dbu}] $root]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root
}

# a driver chain up the spine's axis to its middle, then a binary split with equal wire to the four taps
set middle [expr {($tap_1 + $tap_2) / 2}]
set low [expr {($tap_0 + $tap_1) / 2}]
set high [expr {($tap_2 + $tap_3) / 2}]
set step [expr {$::env(TRUNK_STEP_UM) * $dbu}]
set stations [expr {max(1, int(ceil(($middle - $root_y) / $step)))}]
set net $root
for {set station 1} {$station <= $stations} {incr station} {
  set y [expr {$root_y + ($middle - $root_y) * $station / $stations}]
  set net [trunk_buffer clock_trunk_$station $axis $y $net]
}
set low_net [trunk_buffer clock_trunk_low $axis $low $net]
set high_net [trunk_buffer clock_trunk_high $axis $high $net]
foreach pair {0 1 2 3} from [list $low_net $low_net $high_net $high_net] y [list $tap_0 $tap_1 $tap_2 $tap_3] {
  set tap [trunk_buffer clock_tap_$pair $axis $y $from]
  foreach pin [dict get $pins_of_pair $pair] {
    $pin connect $tap
  }
}
utl::info FLW 942 [format "trunk of %d stations to %.1f um, split to taps at %s um" $stations \
  [expr {$middle / $dbu}] [join [lmap y $tap_y {format %.1f [expr {$y / $dbu}]}] ", "]]
detailed_placement
global_connect

source $::env(FLOW_COMMON)/clock_sizing.tcl
size_clock_buffers

# the tree builder clocks the subtrees below the wide clock gates (merge, broadcast, issue slot) about 25 ps
# ahead of the spine's other registers, so a leaf net whose registers stand more than LEAF_PAD_PS ahead of
# the spine's median at the slow corner gets a pad buffer in front of them
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  if {[[[$pin instance] cell] name] eq "iopmp_slice"} {
    continue
  }
  set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
  dict lappend leaves $leaf [list $pin [sta::time_sta_ui [dict get $corners slow]]]
}
set times [lsort -real [lmap entry [concat {*}[dict values $leaves]] {lindex $entry 1}]]
set median [lindex $times [expr {[llength $times] / 2}]]

# a register that captures a request input keeps its early clock, because the input's hold is counted from the
# mean arrival, and the port buffers' registers took 1,341 of T27's 4,594 hold buffers
set port_registers {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" req*] -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
set leaf_pads 0
set port_leaves 0
dict for {leaf entries} $leaves {
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  if {$mean > $median - $::env(LEAF_PAD_PS)} {
    continue
  }
  if {[llength [lmap entry $entries { expr {[dict exists $port_registers [get_full_name [[lindex $entry 0] instance]]] ? 1 : [continue]} }]]} {
    incr port_leaves
    continue
  }
  set pins [lmap entry $entries {lindex $entry 0}]
  insert_buffer -buffer_cell $::env(PAD_CELL) -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
    -buffer_name clock_leaf_pad_$leaf_pads -net_name clock_leaf_pad_${leaf_pads}_net
  incr leaf_pads
}
utl::info FLW 946 [format "%d of %d spine leaf nets padded, %d leaves of request registers left early, median arrival %.1f ps" \
  $leaf_pads [dict size $leaves] $port_leaves $median]
detailed_placement

# mean slow-corner arrival at the spine's registers, and at the slices' registers through their pins
set file [open $::env(SLICE_VIEWS)/iopmp_slice_slow_insertion.txt]
set ::slice_insertion [string trim [read $file]]
close $file
proc clock_means {} {
  set spine {}
  set slices {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    if {[[[$pin instance] cell] name] eq "iopmp_slice"} {
      lappend slices [expr {$time + $::slice_insertion}]
    } else {
      lappend spine $time
    }
  }
  list [expr {[tcl::mathop::+ {*}$spine] / [llength $spine]}] [expr {[tcl::mathop::+ {*}$slices] / [llength $slices]}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [clock_means] spine slices
utl::info FLW 943 [format "before padding: spine registers %.1f ps, slice registers %.1f ps (%.1f ps inside the slice)" \
  $spine $slices $::slice_insertion]

# the earlier side is padded at the root of its branch, one buffer at a time, until the spine's mean stands
# CLOCK_SPINE_OFFSET_PS after the slices' within half a buffer
set pad_cell $::env(PAD_CELL)
set offset $::env(CLOCK_SPINE_OFFSET_PS)
set pads 0
while {abs($spine - $slices - $offset) > $::env(PAD_TOLERANCE_PS) && $pads < 40} {
  set loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set trunk [regexp {^clock_(trunk_1|pad_trunk_\d+)$} [[$iterm getInst] getName]]
    if {$trunk == ($slices + $offset < $spine)} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set side [expr {$slices + $offset < $spine ? "trunk" : "spine"}]
  insert_buffer -buffer_cell $pad_cell -net [get_nets [$root getName]] -load_pins $loads \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu + 3 + $pads}]] \
    -buffer_name clock_pad_${side}_$pads -net_name clock_pad_${side}_${pads}_net
  incr pads
  estimate_parasitics -placement
  lassign [clock_means] spine slices
}
utl::info FLW 944 [format "after %d pad buffers: spine registers %.1f ps, slice registers %.1f ps" $pads $spine $slices]
detailed_placement

# the chains follow the built tree before hold is repaired
source $::env(FLOW_COMMON)/scan_restitch.tcl

# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_clock_nets
repair_timing_helper -setup
source $::env(FLOW_COMMON)/power_recovery.tcl
recover_cell_power
write_db $::env(RESULTS_DIR)/4_1_before_hold.odb
source $::env(FLOW_COMMON)/hold_repair.tcl
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement
lassign [clock_means] spine slices
utl::info FLW 945 [format "after repair: spine registers %.1f ps, slice registers %.1f ps" $spine $slices]
