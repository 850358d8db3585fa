# the tree builder would give the SRAMs a macro tree of their own, clocked well before the flops, so their clock pins
# leave the clock net here and join the register tree once it is built
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
utl::info FLW 970 "[llength $::sram_clock_pins] SRAM clock pins held out of the tree"


# the spare flops stay on the clock net, so that the tree builder puts them on the ungated tree with the flops; hung
# on the nearest leaf after the tree, 12 of them sat behind clock gates, where equivalence could not decide them
