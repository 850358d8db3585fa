# the tree builder would put the slices on a macro tree of their own, so their clock pins leave the clock net here
# and join the trunk once the spine's tree is built
set ::slice_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "iopmp_slice"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::slice_clock_pins $pin
  $pin disconnect
}
utl::info FLW 940 "[llength $::slice_clock_pins] slice clock pins held out of the tree"

source $::env(FLOW_COMMON)/spare_clock.tcl
spare_clock_release
