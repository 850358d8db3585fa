# at the top the spare flops wait off the clock while the tree is built and then take the leaf nearest them; on the
# root net during the tree stage, the top's 64 spread over the die took the ungated register tree from 391 sinks at a
# depth of 2 to 3 to 455 at 6 to 7, with 287 um of wire a sink against 72, and put 1,473 hold buffers on paths into
# its registers at global route

proc spare_clock_flops {} {
  lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^spare_\d+_\d+$} [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
  }
}

# before the tree: every spare flop's clock pin is disconnected
proc spare_clock_release {} {
  set flops [spare_clock_flops]
  foreach flop $flops {
    set pin [$flop findITerm CLK]
    if {[$pin getNet] eq "NULL"} {
      utl::error FLW 1023 "[$flop getName] has no clock to wait off"
    }
    $pin disconnect
  }
  utl::info FLW 1024 "[llength $flops] spare flops held out of the tree"
}

# after the tree: the leaves are the nets below the root clock pin, through buffers alone, that clock a flop; each
# spare flop takes the leaf whose driver is nearest; S25 counted the clock gates as registers, and a spare flop on a
# net of gate inputs, clocked 100 ps before the flops' mean, failed sign-off's port skew; behind a clock gate a spare
# flop keeps its own state while the gate is shut, which equivalence cannot decide (T36, six flops)
proc spare_clock_attach {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set leaves {}
  set waiting [list $root]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {$pin eq "CLK" && $net ne $root} {
          set driver [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
          if {[llength $driver] == 1} {
            dict set leaves [$net getName] [list $net [[lindex $driver 0] getInst]]
          }
        }
      } elseif {[string match BUF* [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend waiting $output
        }
      }
    }
  }
  if {![dict size $leaves]} {
    utl::error FLW 1025 "the tree below the clock pin has no leaf for the spare flops"
  }
  set flops [spare_clock_flops]
  set farthest 0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set best {}
    dict for {name leaf} $leaves {
      lassign [[lindex $leaf 1] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $leaf 0]]
      }
    }
    [$flop findITerm CLK] connect [lindex $best 1]
    set farthest [expr {max($farthest, [lindex $best 0])}]
  }
  utl::info FLW 1026 [format "%d spare flops on the nearest of %d leaves, the farthest %.1f um from its leaf driver" \
    [llength $flops] [dict size $leaves] [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
}
