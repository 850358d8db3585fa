# each chain keeps its flops and ports, and its order follows the built clock tree: leaves in the order of a walk
# down the tree, so that sibling leaves follow each other, with the later of two siblings first, so that a hop
# between leaves mostly captures no later than it launches; inside a leaf the flops follow by place
set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

proc restitch_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# the clock net that feeds a tree cell: the ICG's clock input, or the one input of a buffer or inverter
proc restitch_parent {net} {
  set driver [restitch_driver $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm CLK] getNet]
  }
  set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [[lindex $inputs 0] getNet]
}

# hold slack at every scan input of the chains, before and after
proc restitch_hop_slacks {flops} {
  set scan_inputs {}
  foreach pin [get_pins -hierarchical */SI] {
    dict set scan_inputs [[[sta::sta_to_db_pin $pin] getInst] getName] $pin
  }
  set slacks {}
  foreach flop $flops {
    lappend slacks [get_property [dict get $scan_inputs [$flop getName]] slack_min]
  }
  set below_margin [llength [lmap slack $slacks { expr {$slack < $::env(HOLD_SLACK_MARGIN) ? 1 : [continue]} }]]
  set below_zero [llength [lmap slack $slacks { expr {$slack < 0 ? 1 : [continue]} }]]
  format "%d hops, %d under the %s ps margin, %d under 0, worst %.1f ps" [llength $slacks] $below_margin \
    $::env(HOLD_SLACK_MARGIN) $below_zero [tcl::mathfunc::min {*}$slacks]
}

# latest fast-corner arrival under a net of the tree
proc restitch_latest {net} {
  upvar latest latest leaf_flops leaf_flops children children arrival arrival
  set times {}
  if {[dict exists $leaf_flops $net]} {
    foreach flop [dict get $leaf_flops $net] {
      lappend times [dict get $arrival [$flop getName]]
    }
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      lappend times [restitch_latest $child]
    }
  }
  dict set latest $net [tcl::mathfunc::max {*}$times]
  return [dict get $latest $net]
}

# chains as the database holds them: the headers of the placement's listing, and the flops traced from each
# scan input through buffers, since a rerun of this stage must not read its own listing
proc restitch_trace {input_name output_name} {
  set block [ord::get_db_block]
  set output [$block findBTerm $output_name]
  set flops {}
  set net [[$block findBTerm $input_name] getNet]
  while {true} {
    # the next scan input, or the scan output, behind buffers; the placement's repair drove the hop from the last
    # spare flop of chain 0 to its port through more than six repeaters, so up to 64 are followed
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 64 && ![llength $found] && [llength $nets]} {incr depth} {
      set further {}
      foreach candidate $nets {
        if {$output in [$candidate getBTerms]} {
          lappend found $output
        }
        foreach iterm [$candidate getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $iterm
          } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend further [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set nets $further
    }
    if {[llength $found] != 1} {
      utl::error FLW 1001 "after [llength $flops] flops the chain from $input_name reaches [llength $found] scan inputs or outputs"
    }
    if {$found eq $output} {
      return $flops
    }
    if {[$found getInst] in $flops} {
      utl::error FLW 1007 "the chain from $input_name returns to [[$found getInst] getName]"
    }
    lappend flops [$found getInst]
    set net [[[$found getInst] findITerm QN] getNet]
  }
}

set file [open $chain_file]
set chains {}
foreach line [split [string trim [read $file]] "\n"] {
  if {[regexp {^chain (\S+) (\S+) (\S+)} $line -> input output clock]} {
    dict set chains [list $input $output $clock] [restitch_trace $input $output]
  }
}
close $file

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrival {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [sta::time_sta_ui [dict get $corners fast]]
  }
}

set listing {}
dict for {chain flops} $chains {
  lassign $chain input_name output_name clock
  set before [restitch_hop_slacks $flops]

  # the flops of each leaf, and the tree above the leaves
  set leaf_flops {}
  set children {}
  set roots {}
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $leaf_flops $leaf]} {
      set net $leaf
      while {true} {
        set parent [restitch_parent $net]
        if {$parent eq "NULL"} {
          dict set roots $net 1
          break
        }
        set known [dict exists $children $parent]
        if {!$known || $net ni [dict get $children $parent]} {
          dict lappend children $parent $net
        }
        if {$known} {
          break
        }
        set net $parent
      }
    }
    dict lappend leaf_flops $leaf $flop
  }
  if {[dict size $roots] != 1} {
    utl::error FLW 1002 "chain $input_name reaches [dict size $roots] clock roots"
  }

  set latest {}
  set root [lindex [dict keys $roots] 0]
  restitch_latest $root

  # a walk down the tree, the later subtree first, each leaf's own flops ahead of its subtrees
  set leaves {}
  set stack [list $root]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $leaf_flops $net]} {
      lappend leaves $net
    }
    if {[dict exists $children $net]} {
      foreach entry [lsort -real -increasing -index 0 [lmap child [dict get $children $net] { list [dict get $latest $child] $child }]] {
        lappend stack [lindex $entry 1]
      }
    }
  }

  # inside a leaf, the nearest remaining flop next, from where the chain stands
  set input [$block findBTerm $input_name]
  lassign [$input getFirstPinLocation] placed x y
  set order {}
  set wire 0
  foreach leaf $leaves {
    set remaining [dict get $leaf_flops $leaf]
    while {[llength $remaining]} {
      set best 0
      set best_distance inf
      for {set index 0} {$index < [llength $remaining]} {incr index} {
        lassign [[lindex $remaining $index] getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      set flop [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend order $flop
      set wire [expr {$wire + $best_distance}]
      lassign [$flop getLocation] x y
    }
  }

  # the sink toward the scan output that the old last flop drives, and the net that fed the old first flop
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail [[[lindex $flops end] findITerm QN] getNet]
  set output [$block findBTerm $output_name]
  set sink $output
  set net [$output getNet]
  while {$net ne $tail} {
    set driver [restitch_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 1003 "$output_name is not reached from [[lindex $flops end] getName] through buffers: net [$net getName]\
        is driven by [expr {$driver eq "NULL" ? "nothing" : [[$driver getInst] getName]}]"
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }

  # scan inputs from the new order; buffers that fed an old hop and now feed nothing are removed
  set fed {}
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    set old [$scan_input getNet]
    $scan_input disconnect
    dict set fed [$old getName] $old
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $sink disconnect
  $sink connect $previous
  set removed 0
  set nets [dict values $fed]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      continue
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend nets $upstream
  }

  estimate_parasitics -placement
  set after [restitch_hop_slacks $order]
  utl::info FLW 1004 [format "chain %s: %d leaves, %.0f um between flops, %d hop buffers removed" $input_name \
    [llength $leaves] [expr {double($wire) / [$block getDbUnitsPerMicron]}] $removed]
  utl::info FLW 1005 "chain $input_name before: $before"
  utl::info FLW 1006 "chain $input_name after: $after"

  set length [llength $order]
  lappend listing "chain $input_name $output_name $clock $length inversions $length"
  foreach flop $order {
    lappend listing "flop [$flop getName]"
  }
}

set file [open $chain_file w]
puts $file [join $listing "\n"]
close $file
