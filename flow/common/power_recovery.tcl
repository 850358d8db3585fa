# the repair downsizes cells on paths with setup slack, and it also trades LVT for RVT, which saves no power at TT
# (cell leakage is under 0.03 mW a slice) and slows the cell, so each changed cell keeps its first flavour and only
# the smaller drive strength stays
proc recover_cell_power {} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  repair_timing -recover_power 100 -verbose

  set downsized 0
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    set before [dict get $masters $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} {
      continue
    }
    set flavour [string range $before end-1 end]
    if {[string range $after end-1 end] ne $flavour} {
      set after [string range $after 0 end-2]$flavour
      set master [[ord::get_db] findMaster $after]
      if {$master eq "NULL"} {
        set after $before
        set master [[ord::get_db] findMaster $before]
      }
      $inst swapMaster $master
    }
    if {$after eq $before} {
      incr restored
    } else {
      incr downsized
    }
  }
  utl::info FLW 1008 "power recovery: $downsized cells downsized in their own flavour, $restored swaps of flavour alone undone"
}
