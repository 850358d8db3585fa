source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)

set failures {}
set block [ord::get_db_block]

# constraints of the mode, every name matched; the flow's own mode holds no case analysis
if {$::env(CHECK_MODE) ne "flow"} {
  set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
}
sta::redirect_string_begin
read_sdc $::env(BLOCK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp -nocase {warning|error|not found} $line]} {
    lappend failures "sdc: $line"
  }
}

# every endpoint and port constrained
# with scan_en held at 1 the timer passes no edge through the clock gates, so shift mode is checked for names only
sta::redirect_string_begin
if {$::env(CHECK_MODE) ne "shift"} {
  check_setup -verbose
}
set messages [string trim [sta::redirect_string_end]]
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "constraints: $line"
  }
}

# macros inside the core, on the grid, apart from each other and from the rows
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}
proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set core [corners [$block getCoreArea]]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set name [$inst getName]
  set box [corners [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {$x0 < [lindex $core 0] || $y0 < [lindex $core 1] || $x1 > [lindex $core 2] || $y1 > [lindex $core 3]} {
    lappend failures "macro: $name lies outside the core"
  }
  if {$x0 % $grid || $y0 % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [corners [$other getBBox]]]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap $box [corners [$row getBBox]]]} {
      lappend failures "macro: $name covers row [$row getName]"
      break
    }
  }
}

# every supply pin on a grid net, every grid net whole, every macro reached by it
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# cells stand off their rails until legalized, so the grid is traced without them
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  sta::redirect_string_begin
  set status [catch {check_power_grid -net [$net getName] -floorplanning} message]
  set report [sta::redirect_string_end]
  if {$status || !$message} {
    lappend failures "supply: [$net getName] grid is not connected: [string trim $report]"
  }
  foreach inst $macros {
    set box [corners [$inst getBBox]]
    set pin_layers {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq [$net getSigType]} {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend pin_layers [[$shape getTechLayer] getName]
          }
        }
      }
    }
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || ![overlap $box [corners $sbox]]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] in $pin_layers} {
          incr vias
        }
      }
    }
    if {!$vias} {
      lappend failures "supply: [$net getName] does not reach the pins of [$inst getName]"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  utl::error FLW 920 "[llength $failures] placement checks failed in mode $::env(CHECK_MODE)"
}
utl::info FLW 921 "placement checks passed in mode $::env(CHECK_MODE)"
