# nets of the ungated tree: the root and whatever its buffers and inverters drive
set block [ord::get_db_block]
set tree {}
set waiting [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 1}]]
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  dict set tree [$net getName] $net
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
    if {![$iterm isInputSignal] || $cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend waiting [$output getNet]
      }
    }
  }
}

# each SRAM joins the ungated net whose flop or clock gate stands nearest its clock pin
foreach entry $::sram_clock_pins {
  set pin [lindex $entry 0]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach net [dict values $tree] {
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isSequential] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  $pin connect [lindex $best 1]
  utl::info FLW 971 "[[$pin getInst] getName] clocked from [[lindex $best 1] getName]"
}

# port budgets count from the built tree's mean arrival, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_clock_nets
repair_timing_helper
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew
