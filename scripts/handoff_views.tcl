source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

set view $::env(HANDOFF_VIEW)
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_OUT)
file mkdir $out

# block placements for the GDS check, from the database alone
if {$view eq "placements"} {
  read_db $::env(HANDOFF_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $out/${design}_placements.txt w]
  puts $file "dbu $dbu"
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    puts $file [list [$inst getName] [$master getName] $x $y [$inst getOrient] [$master getWidth] [$master getHeight]]
  }
  close $file
  exit
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_DB)

# sign-off's extracted wires, one file a corner; its SPEF names hierarchy with another divider than the netlist's
foreach corner $::env(CORNERS) spef $::env(HANDOFF_SPEF) {
  set file [open $spef]
  while {[gets $file line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $file
  if {![info exists divider]} {
    utl::error FLW 970 "$spef has no DIVIDER line"
  }
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
  unset divider
}

# every driver with loads needs its wires, which it loses when the database and the SPEF spell its name differently
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$section ne "unannotated" || $driver eq "" || [llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  utl::error FLW 972 "[llength $missing] drivers lack all or part of their parasitics, such as [lrange $missing 0 2]"
}

# the database carries the routed tree, so clocks propagate and the port budgets stand at the mean arrival
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

if {$view eq "sdc"} {
  write_sdc -no_timestamp $out/${design}_$::env(SIGNOFF_MODE).sdc
  exit
}

# one corner in the session, so that the view gets that corner's clock to output
if {$view ne "liberty" || [llength $::env(CORNERS)] != 1 || ![info exists ::env(WRITE_VIEWS)]} {
  utl::error FLW 971 "a timing view is written with one corner and without port drivers"
}
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]

# the mean insertion delay from the clock pin, which the chip's tree balances against
set file [open $out/${design}_${corner}_insertion.txt w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file
write_timing_model -scene $corner $out/${design}_${corner}.lib
