# the tree builder puts its one buffer type on every level, and most of its leaf buffers drive a few clock pins, so
# each leaf buffer takes the smallest size that keeps its output slew within CLOCK_SLEW_PS at the slow corner; the
# levels above keep their size, because sizing them too gave the slice 70 ps of spread at global route against 42;
# with delay set, the tree builder's delay buffers are sized the same way, since each BUFx12f of a delay chain draws
# about 6 uW at TT and drives one buffer input
proc size_clock_buffers {{delay 0}} {
  set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  set limit $::env(CLOCK_SLEW_PS)
  set resized {}
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set buffers {}
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![regexp {^(clkbuf|delaybuf)_} [$db_inst getName]] || [[$db_inst getMaster] getName] ni $sizes} {
      continue
    }
    # a leaf drives register and SRAM clock pins, and perhaps the tree builder's dummy loads
    set leaf 1
    foreach iterm [[[$db_inst findITerm Y] getNet] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && ![string match clkload* [$load getName]] &&
          [regexp {^(BUF|INV|CKINV|ICG)} [[$load getMaster] getName]]} {
        set leaf 0
      }
    }
    if {$leaf || ($delay && [string match delaybuf_* [$db_inst getName]])} {
      lappend buffers [list $inst $db_inst [get_pins -of_objects $inst -filter "direction == output"]]
    }
  }

  set first_masters {}
  foreach entry $buffers {
    dict set first_masters [[lindex $entry 1] getName] [[[lindex $entry 1] getMaster] getName]
  }
  foreach entry $buffers {
    lassign $entry inst db_inst output
    set now [[$db_inst getMaster] getName]
    foreach size $sizes {
      $db_inst swapMaster [[ord::get_db] findMaster $size]
      if {[get_property $output slew_max] <= $limit || $size eq $now} {
        break
      }
    }
  }

  set resized {}
  foreach entry $buffers {
    set db_inst [lindex $entry 1]
    set first [dict get $first_masters [$db_inst getName]]
    set last [[$db_inst getMaster] getName]
    if {$first ne $last} {
      dict incr resized "$first to $last"
    }
  }
  dict for {change count} $resized {
    utl::info FLW 1009 "$count of [llength $buffers] clock buffers from $change"
  }
}
