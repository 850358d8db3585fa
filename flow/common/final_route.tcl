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

# every other net keeps its regular wire behind an empty first path of type FIXED, which the router reads as a
# fixed net: it never rips one up and checks every rule between its wires and the held ones; held as special
# wiring, as in S21's rounds, they were checked for neither end-of-line nor corner rules, and the rounds left 45 and
# then 63 markers; each held wire waits in its net's global wire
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
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point ""
    while {$point eq ""} {
      set opcode [$decoder next]
      if {$opcode == 0} {
        set layer [$decoder getLayer]
      } elseif {$opcode == 4 && $layer ne ""} {
        set point [$decoder getPoint]
      } elseif {$opcode == 12} {
        utl::error FLW 1028 "net [$net getName] has a wire without a point"
      }
    }
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer FIXED
    $encoder addPoint {*}$point
    $encoder end
    $wire append $copy
    lappend held $net
  }
  return $held
}

# shapes of a wire as a count and a sum of their corners, which the empty path leaves as they were
proc wire_signature {wire} {
  set count 0
  set sum 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      incr count
      incr sum [expr {[$shape xMin] + [$shape yMin] + 3 * [$shape xMax] + 7 * [$shape yMax]}]
    }
  }
  return "$count $sum"
}

# each held net gets its own wire back; one that the router changed anyway keeps the router's wire and is counted
proc release {held} {
  set changed 0
  foreach net $held {
    set copy [$net getGlobalWire]
    set wire [$net getWire]
    if {$wire eq "NULL" || [wire_signature $wire] ne [wire_signature $copy]} {
      incr changed
      odb::dbWire_destroy $copy
      continue
    }
    odb::dbWire_destroy $wire
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
  }
  return $changed
}

source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE
set_thread_count $::env(NUM_CORES)

set hold [expr {$round ne "all" && $round <= $::env(FINAL_HELD_ROUNDS)}]
set held {}
if {$hold} {
  set held [hold_others $routed]
}
utl::info FLW 1015 "round $round: [llength $held] nets held, [dict size $routed] nets to route"
# a held round ends before pass 23, the first that rips up nets by their nearness to a marker
set passes {}
if {$hold} {
  set passes {-droute_end_iter 20}
}
set start [clock milliseconds]
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_final_route_$round.rpt -verbose 1 {*}$passes
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set changed [release $held]

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr open
  }
}
if {$open} {
  utl::error FLW 1016 "$open nets have no wire after round $round"
}
utl::info FLW 1017 [format "round %s: %d nets routed in %.0f s, %d held nets changed by the router" $round \
  [dict size $routed] $seconds $changed]
set record [open $::env(RESULTS_DIR)/final_route.txt a]
puts $record [format "round %s nets %d router_s %.0f held_changed %d" $round [dict size $routed] $seconds $changed]
close $record

if {$round eq "all"} {
  write_db $::env(RESULTS_DIR)/final_routed.odb
} else {
  write_db $::env(RESULTS_DIR)/final_routed_$round.odb
}
