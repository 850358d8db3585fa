# the router's own check of a round's route, in a session of its own, since the routing session still sees the held
# nets as special wiring and reports nothing against them; a held net in a marker with a routed net is routed with
# the routed nets in the next round
read_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set changed {}
set list_file [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $list_file]] "\n"] {
  dict set changed $name 1
}
close $list_file

# the routed wires' extent, with a margin for the markers at their ends
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
dict for {name flag} $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 997 "routed net $name has no wire"
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      set x_low [expr {min($x_low, [$shape xMin])}]
      set y_low [expr {min($y_low, [$shape yMin])}]
      set x_high [expr {max($x_high, [$shape xMax])}]
      set y_high [expr {max($y_high, [$shape yMax])}]
    }
  }
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set check_file $::env(REPORTS_DIR)/6_eco_route_check_$::env(ECO_ROUTE_ROUND).rpt
set_thread_count $::env(NUM_CORES)
drt::check_drc -box [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] \
  [expr {$y_high + $margin}]] -output_file $check_file

set next {}
set markers 0
set report [open $check_file]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      dict set nets $name 1
    }
  }
  set routed 0
  foreach name [dict keys $nets] {
    if {[dict exists $changed $name]} {
      incr routed
    }
  }
  if {$routed && [dict size $nets] > $routed} {
    incr markers
    foreach name [dict keys $nets] {
      if {![dict exists $changed $name]} {
        dict set next $name 1
      }
    }
  }
}
close $report
utl::info FLW 998 "round $::env(ECO_ROUTE_ROUND): $markers markers between routed and held nets, held nets in them: [dict keys $next]"

if {[dict size $next] && $::env(ECO_ROUTE_ROUND) < $::env(ECO_ROUTE_ROUNDS)} {
  set list_file [open $::env(RESULTS_DIR)/$::env(ECO_ROUTE_NEXT) w]
  puts $list_file [join [concat [dict keys $changed] [dict keys $next]] "\n"]
  close $list_file
} else {
  write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_FINAL)
}
