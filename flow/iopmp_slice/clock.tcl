source $::env(FLOW_COMMON)/clock_sizing.tcl
size_clock_buffers 1

# nets of the ungated tree: the root and whatever its buffers and inverters drive
set block [ord::get_db_block]
set tree {}
set waiting [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]]
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  dict set tree [$net getName] $net
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {![$iterm isInputSignal] || $cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend waiting [$output getNet]
      }
    }
  }
}

# the arrival at each net's driver, because a net near an SRAM can lie behind the tree builder's delay buffers (in
# S7 the stage 2 SRAM joined such a net and was clocked 94 ps after the flops' median), and branch buffers can only
# bring an early SRAM later
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
set times {}
dict for {sink corners} [dict get [::clock_arrival::latencies] clk] {
  lappend times [sta::time_sta_ui [dict get $corners slow]]
}
set times [lsort -real $times]
set median [lindex $times [expr {[llength $times] / 2}]]
set net_arrivals {}
foreach net [dict values $tree] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict set net_arrivals [$net getName] [get_property $driver arrival_max_rise]
    }
  }
}

# each SRAM joins the nearest ungated net that is driven at least 60 ps before the flops' median, which leaves
# room for the SRAM's root buffer and wire, and the branch buffers below bring it to the median; at 40 ps the
# stage 3 SRAM of S8 was clocked 16 ps after the median with no branch buffer and set the slice's worst setup path
set sram_lead 60
foreach entry $::sram_clock_pins {
  set pin [lindex $entry 0]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net [dict values $tree] {
    set name [$net getName]
    if {![dict exists $net_arrivals $name] || [dict get $net_arrivals $name] > $median - $sram_lead} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 966 "no net of the tree is driven $sram_lead ps before the flops' median of $median ps"
  }
  $pin connect [lindex $best 1]
  utl::info FLW 971 "[[$pin getInst] getName] clocked from [[lindex $best 1] getName]"
}

# a branch buffer beside the net's driver takes the wire to each SRAM, so that the long wire loads no flop's clock pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  set pin [get_pins [get_full_name $sram]/clk]
  set net [get_nets -of_objects $pin]
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  set stage [lindex [regexp -inline {g_stage\\?\[(\d+)} [get_full_name $sram]] 1]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_${stage}_root -net_name sram_clock_${stage}_root
}

# each SRAM gets a branch of its own, a buffer at a time, until it is clocked with the flops' median
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
proc clock_arrivals {} {
  set flops {}
  set srams {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    if {[[[$pin instance] cell] name] eq "fakeram7_64x256"} {
      dict set srams [get_full_name $pin] $time
    } else {
      lappend flops $time
    }
  }
  set flops [lsort -real $flops]
  list [lindex $flops [expr {[llength $flops] / 2}]] $srams
}
set branch_cell BUFx4_ASAP7_75t_L
for {set round 0} {$round < 8} {incr round} {
  lassign [clock_arrivals] median srams
  set added 0
  dict for {name time} $srams {
    if {$time > $median - 15} {
      continue
    }
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set stage [lindex [regexp -inline {g_stage\\?\[(\d+)} $name] 1]
    insert_buffer -buffer_cell $branch_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu - 4 * ($round + 1)}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock_${stage}_$round -net_name sram_clock_${stage}_$round
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
lassign [clock_arrivals] median srams
dict for {name time} $srams {
  utl::info FLW 972 [format "%s at %.1f ps, flops' median %.1f ps" $name $time $median]
}

# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_clock_nets
repair_timing_helper -setup
source $::env(FLOW_COMMON)/power_recovery.tcl
recover_cell_power
source $::env(FLOW_COMMON)/hold_repair.tcl
repair_hold $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_connect
estimate_parasitics -placement
