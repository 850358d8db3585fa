source $::env(SCRIPTS_DIR)/util.tcl

# the first round and the route of every net start from the repaired placement, each later round from the round before
set round $::env(FINAL_ROUND)
if {$round eq "all" || $round == 1} {
  read_db $::env(RESULTS_DIR)/final_placed.odb
} else {
  read_db $::env(RESULTS_DIR)/final_routed_[expr {$round - 1}].odb
}
set block [ord::get_db_block]

# the earlier route's guides stop the router on pins outside every guide (DRT-0218), and writing its access points
# back over the stored ones crashed it (signal 11 in dbITerm::setAccessPoint), so the router makes both again
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

set routed {}
if {$round eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1} {
      dict set routed [$net getName] 1
    }
  }
} else {
  set list_file [open $::env(RESULTS_DIR)/final_nets_$round.txt]
  foreach name [split [string trim [read $list_file]] "\n"] {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 1014 "net $name of round $round is not in the design"
    }
    dict set routed $name 1
  }
  close $list_file
}
dict for {name flag} $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# metal boxes of a net's wire, vias by their layers, as {layer x_low y_low x_high y_high}
proc wire_boxes {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# the router lays the routed nets with every other net held as special wiring, because it reworks regular wires
# of untouched nets near its markers and then lost a pin's access point on one of them (DRT-1231); each held wire
# waits in its net's global wire
proc hold_others {routed} {
  global block
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    [odb::dbWire_create $net 1] append $wire
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    guard_ends $swire $wire
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
  }
  return $held
}

# in T26P the router reported no marker against the held wires, where its check with every wire regular found 12 on
# M3 (corners closer than 20 nm, line ends closer than 31 nm), so each held M3 line end gets two extra shapes in this
# session: the line 13 nm longer, so that 18 nm from it is 31 nm from the end, and a cap 1 nm long and 3 nm wider on
# each side against the corners; with the same guards on M2 the router kept 29 markers after ten passes, so M2 is
# left to the check after the route
proc guard_ends {swire wire} {
  global guard_layer
  set tracks {}
  foreach box [wire_boxes $wire] {
    lassign $box layer x_low y_low x_high y_high
    if {$layer eq [$guard_layer getName] && $x_high - $x_low < 25} {
      dict lappend tracks "$x_low $x_high" [list $y_low $y_high]
    }
  }
  dict for {track spans} $tracks {
    lassign $track x_low x_high
    set spans [lsort -integer -index 0 $spans]
    set merged {}
    lassign [lindex $spans 0] low high
    foreach span [lrange $spans 1 end] {
      if {[lindex $span 0] <= $high} {
        set high [expr {max($high, [lindex $span 1])}]
      } else {
        lappend merged [list $low $high]
        lassign $span low high
      }
    }
    lappend merged [list $low $high]
    foreach span $merged {
      lassign $span low high
      odb::dbSBox_create $swire $guard_layer $x_low [expr {$low - 13}] $x_high $low NONE
      odb::dbSBox_create $swire $guard_layer $x_low $high $x_high [expr {$high + 13}] NONE
      odb::dbSBox_create $swire $guard_layer [expr {$x_low - 3}] $low [expr {$x_high + 3}] [expr {$low + 1}] NONE
      odb::dbSBox_create $swire $guard_layer [expr {$x_low - 3}] [expr {$high - 1}] [expr {$x_high + 3}] $high NONE
    }
  }
}

proc release {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    set copy [$net getGlobalWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
}

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set_thread_count $::env(NUM_CORES)

set guard_layer [[ord::get_db_tech] findLayer M3]
# the router applies no end-of-line or corner rule between its wires and the held ones, and on the top a round that
# it finished clean left 120 such markers for the check; so from round FINAL_HELD_ROUNDS + 1 on, the untouched nets
# keep regular wires, which the router leaves alone in its first passes and reworks only at markers in later ones
set hold [expr {$round ne "all" && $round <= $::env(FINAL_HELD_ROUNDS)}]
set held {}
if {$hold} {
  set held [hold_others $routed]
}
utl::info FLW 1015 "round $round: [llength $held] nets held, [dict size $routed] nets to route"
# a held round stops after the guide passes, because on the top the stubborn-tile passes took 5 to 8 minutes each
# and kept about 30 markers against held wires, which only the next round can clear by routing those nets too
set passes {}
if {$hold} {
  set passes {-droute_end_iter 7}
}
set start [clock milliseconds]
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_final_route_$round.rpt -verbose 1 {*}$passes
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
release $held

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr open
  }
}
if {$open} {
  utl::error FLW 1016 "$open nets have no wire after round $round"
}
utl::info FLW 1017 [format "round %s: %d nets routed in %.0f s" $round [dict size $routed] $seconds]
set record [open $::env(RESULTS_DIR)/final_route.txt a]
puts $record [format "round %s nets %d router_s %.0f" $round [dict size $routed] $seconds]
close $record

if {$round eq "all"} {
  write_db $::env(RESULTS_DIR)/final_routed.odb
} else {
  write_db $::env(RESULTS_DIR)/final_routed_$round.odb
}
