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
    utl::error FLW 981 "changed net $name is not in the design"
  }
  dict set changed $name 1
}
close $list_file

# held nets: each wire is kept as the net's global wire and stands as special wiring while the changed nets are
# routed, because the router reworks regular wires of untouched nets near its markers and then lost a pin's
# access point on one of them (DRT-1231)
set held {}
set pieces 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name]} {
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
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr pieces
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
utl::info FLW 982 "[llength $held] nets held as $pieces special shapes, [dict size $changed] nets to route"

# only the changed nets have no wire, so the global and detailed routers lay only those
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(BLOCK_FLOW)/route_layers.tcl
global_route -verbose
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1

# every held net gets its own wire back
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  set copy [$net getGlobalWire]
  [odb::dbWire_create $net] append $copy
  odb::dbWire_destroy $copy
}

set open 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr open
  }
}
if {$open} {
  utl::error FLW 983 "$open nets have no wire after the ECO's route"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DB)
