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
proc wire_boxes {net} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin [$net getWire]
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
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
  }
  return $held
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

# the router checks the LEF's corner spacing (20 nm on M2 and M3, 40 nm above) from the corners of the wires that
# it lays but not from the corners of held wires, where a trial left seven corners at 18 nm; such held nets are
# counted after the route, and are open
set held [hold_others $changed]
utl::info FLW 962 "[llength $held] nets held, [dict size $changed] nets to route"
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1
release $held

# new wires by layer in 2 um bins
set corner_spacing [dict create M2 20 M3 20 M4 40 M5 40 M6 40 M7 40]
set bin [expr {2 * [$block getDbUnitsPerMicron]}]
set bins {}
set x_low_all 1e12
set y_low_all 1e12
set x_high_all -1e12
set y_high_all -1e12
dict for {name flag} $changed {
  foreach box [wire_boxes [$block findNet $name]] {
    lassign $box layer x_low y_low x_high y_high
    for {set x [expr {$x_low / $bin}]} {$x <= $x_high / $bin} {incr x} {
      for {set y [expr {$y_low / $bin}]} {$y <= $y_high / $bin} {incr y} {
        dict lappend bins "$layer $x $y" $box
      }
    }
    set x_low_all [expr {min($x_low_all, $x_low)}]
    set y_low_all [expr {min($y_low_all, $y_low)}]
    set x_high_all [expr {max($x_high_all, $x_high)}]
    set y_high_all [expr {max($y_high_all, $y_high)}]
  }
}

# held nets on cells within 20 um of the new wires, against the new wires in their bins and the bins around
set reach [expr {20 * [$block getDbUnitsPerMicron]}]
set near {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x_low_all - $reach || [$box xMin] > $x_high_all + $reach ||
      [$box yMax] < $y_low_all - $reach || [$box yMin] > $y_high_all + $reach} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $changed [$net getName]]} {
      dict set near [$net getName] $net
    }
  }
}
set close {}
dict for {name net} $near {
  foreach box [wire_boxes $net] {
    lassign $box layer x_low y_low x_high y_high
    if {![dict exists $corner_spacing $layer]} {
      continue
    }
    set limit [dict get $corner_spacing $layer]
    for {set x [expr {$x_low / $bin - 1}]} {$x <= $x_high / $bin + 1 && ![dict exists $close $name]} {incr x} {
      for {set y [expr {$y_low / $bin - 1}]} {$y <= $y_high / $bin + 1} {incr y} {
        if {![dict exists $bins "$layer $x $y"]} {
          continue
        }
        foreach routed [dict get $bins "$layer $x $y"] {
          lassign $routed routed_layer routed_x_low routed_y_low routed_x_high routed_y_high
          set gap_x [expr {max($routed_x_low - $x_high, $x_low - $routed_x_high)}]
          set gap_y [expr {max($routed_y_low - $y_high, $y_low - $routed_y_high)}]
          if {$gap_x > 0 && $gap_y > 0 && $gap_x * $gap_x + $gap_y * $gap_y < $limit * $limit} {
            dict set close $name 1
            break
          }
        }
      }
    }
    if {[dict exists $close $name]} {
      break
    }
  }
}
utl::info FLW 963 "[dict size $close] held nets have a corner within the spacing of a new wire: [dict keys $close]"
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
