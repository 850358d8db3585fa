# the router's own check of a round, in a session of its own with every wire regular, which also sees what the
# routing session's markers leave out
set round $::env(FINAL_ROUND)
read_db $::env(RESULTS_DIR)/final_routed_$round.odb
set block [ord::get_db_block]
set routed {}
set list_file [open $::env(RESULTS_DIR)/final_nets_$round.txt]
foreach name [split [string trim [read $list_file]] "\n"] {
  dict set routed $name 1
}
close $list_file

# the check of the whole slice ran out of memory past 14 GB, so it runs in windows of 40 um on a grid, each window
# that a routed wire comes within 2 um of; a marker that two windows both report counts once
set dbu [$block getDbUnitsPerMicron]
set window [expr {40 * $dbu}]
set margin [expr {2 * $dbu}]
set windows {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
dict for {name flag} $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 1018 "routed net $name has no wire"
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      for {set i [expr {max(0, [$shape xMin] - $margin) / $window}]} {$i <= ([$shape xMax] + $margin) / $window} {incr i} {
        for {set j [expr {max(0, [$shape yMin] - $margin) / $window}]} {$j <= ([$shape yMax] + $margin) / $window} {incr j} {
          dict set windows "$i $j" 1
        }
      }
    }
  }
}
set_thread_count $::env(NUM_CORES)
set found {}
foreach key [lsort [dict keys $windows]] {
  lassign $key i j
  set window_file $::env(REPORTS_DIR)/6_final_check_window.rpt
  drt::check_drc -box [list [expr {$i * $window}] [expr {$j * $window}] [expr {($i + 1) * $window}] \
    [expr {($j + 1) * $window}]] -output_file $window_file
  set report [open $window_file]
  set type {}
  set sources {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {^\s*bbox = (.*)$} $line -> box]} {
      dict set found [list $type $sources $box] 1
    }
  }
  close $report
  file delete $window_file
}
set report [open $::env(REPORTS_DIR)/6_final_check_$round.rpt w]
foreach marker [dict keys $found] {
  lassign $marker type sources box
  puts $report "violation type: $type\n\tsrcs:$sources\n\tbbox = $box"
}
close $report

# every signal net in a marker with a routed net is routed in the next round, and a routed net in no marker is
# held; markers between untouched nets alone are left to sign-off, which passed the routed database with them, and
# so are markers of one routed net against its own wire: the router reports none of them, the same nets kept them
# through S25's rounds, and 271 of the 300 markers between untouched nets in S25's first check are of that kind
set next {}
set near {}
set markers 0
set untouched 0
set own 0
foreach marker [dict keys $found] {
  set nets {}
  set others 0
  foreach source [regexp -all -inline {\S+} [lindex $marker 1]] {
    if {[regexp {^net:(.*)$} $source -> name]} {
      dict set nets $name 1
    } else {
      incr others
    }
  }
  set touched 0
  foreach name [dict keys $nets] {
    if {[dict exists $routed $name]} {
      set touched 1
    }
  }
  if {!$touched} {
    incr untouched
    continue
  }
  if {[dict size $nets] == 1 && !$others} {
    incr own
    continue
  }
  incr markers
  lappend near [lindex $marker 2]
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set next $name 1
    }
  }
}

# with only the nets of its markers routed again, a trial on the top kept 60, 58, 67 and 79 markers in four rounds,
# most of them where the held wires around a marker left the router no other track; so every signal net with a
# wire within FINAL_REACH um of a marker on a routed net is routed in the next round as well
set reach [expr {round($::env(FINAL_REACH) * $dbu)}]
set bin [expr {5 * $dbu}]
set bins {}
foreach box $near {
  if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> x_low y_low x_high y_high]} {
    utl::error FLW 1021 "marker box $box is not understood"
  }
  set area [list [expr {round($x_low * $dbu) - $reach}] [expr {round($y_low * $dbu) - $reach}] \
    [expr {round($x_high * $dbu) + $reach}] [expr {round($y_high * $dbu) + $reach}]]
  for {set i [expr {[lindex $area 0] / $bin}]} {$i <= [lindex $area 2] / $bin} {incr i} {
    for {set j [expr {[lindex $area 1] / $bin}]} {$j <= [lindex $area 3] / $bin} {incr j} {
      dict lappend bins "$i $j" $area
    }
  }
}
set neighbours 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $next $name] || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {!$hit && [$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      for {set i [expr {[$shape xMin] / $bin}]} {!$hit && $i <= [$shape xMax] / $bin} {incr i} {
        for {set j [expr {[$shape yMin] / $bin}]} {!$hit && $j <= [$shape yMax] / $bin} {incr j} {
          if {![dict exists $bins "$i $j"]} {
            continue
          }
          foreach area [dict get $bins "$i $j"] {
            lassign $area x_low y_low x_high y_high
            if {[$shape xMax] >= $x_low && [$shape xMin] <= $x_high && [$shape yMax] >= $y_low && [$shape yMin] <= $y_high} {
              set hit 1
              break
            }
          }
        }
      }
    }
  }
  if {$hit} {
    dict set next $name 1
    incr neighbours
  }
}
utl::info FLW 1019 "round $round: $markers markers on routed nets, $own of a routed net against itself, $untouched\
  between untouched nets alone in [dict size $windows] windows, [dict size $next] nets for the next round,\
  $neighbours of them within reach"

# a round that leaves no fewer markers than the one before is not converging, so it lists no nets and the stage goes
# on to the route of every net; the last round's nets in markers are listed as well
set before {}
foreach line [split [read [set record [open $::env(RESULTS_DIR)/final_route.txt]]] "\n"] {
  regexp {^round (\d+) markers (\d+) } $line -> earlier before
}
close $record
if {$markers && $round > 1 && $markers >= $before} {
  utl::info FLW 1022 "round $round left $markers markers against $before before it, so every net is routed again"
} elseif {$markers} {
  set list_file [open $::env(RESULTS_DIR)/final_nets_[expr {$round + 1}].txt w]
  puts -nonewline $list_file [join [lsort [dict keys $next]] "\n"]
  close $list_file
} else {
  file copy -force $::env(RESULTS_DIR)/final_routed_$round.odb $::env(RESULTS_DIR)/final_routed.odb
}
set record [open $::env(RESULTS_DIR)/final_route.txt a]
puts $record "round $round markers $markers own $own next [dict size $next] near $neighbours"
close $record

