# routing of the nets that an ECO changed, with every other wire held as it was
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# the routed database crashes the router once its nets are made special, so this session starts from the DEF
read_def $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set changed {}
set list_file [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $list_file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 961 "changed net $name is not in the design"
  }
  dict set changed $name 1
}
close $list_file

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

# the router lays the changed nets with every other net held as special wiring, because it reworks regular wires
# of untouched nets near its markers and then lost a pin's access point on one of them (DRT-1231); each held wire
# waits in its net's global wire
proc hold_others {changed} {
  global block
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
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

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(BLOCK_FLOW)/route_layers.tcl
set_thread_count $::env(NUM_CORES)

set guard_layer [[ord::get_db_tech] findLayer M3]
set held [hold_others $changed]
utl::info FLW 962 "round $::env(ECO_ROUTE_ROUND): [llength $held] nets held, [dict size $changed] nets to route"
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc_$::env(ECO_ROUTE_ROUND).rpt -verbose 1
release $held

utl::info FLW 965 "[dict size $changed] nets routed: [lsort [dict keys $changed]]"

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr open
  }
}
if {$open} {
  utl::error FLW 966 "$open nets have no wire after the ECO's route"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DB)
