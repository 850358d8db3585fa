source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 5_route.sdc
set block [ord::get_db_block]

# the spine's stacks from the M5 straps to M8 were made as 20 and 21 rows of cuts under the 1.6 um M8 straps, so
# their M6 and M7 landings stood 1.54 um tall, over M6's 0.64 um maximum width (M6.W.2), and the V7 cuts at each
# end of the longer array had no M7 around them (V7.M7.EN.1); each stack is made again with 7 rows on every cut
# layer, centred where it was, and a smaller landing can meet no signal wire that the old one did not
set rows 7
set replaced {}
set m7_enclosure 0
foreach via [$block getVias] {
  if {[regexp {^via6_7_120_1600_20_1_} [$via getName]]} {
    set m7_enclosure [[$via getViaParams] getYTopEnclosure]
  }
}
foreach via [$block getVias] {
  set name [$via getName]
  if {![regexp {^(VIA56_20_1|via6_7_120_1600_20_1|via7_8_120_1600_21_1)_\d+_\d+$} $name]} {
    continue
  }
  set copy [$block findVia ${name}_rows_$rows]
  if {$copy eq "NULL"} {
    set params [$via getViaParams]
    $params setNumCutRows $rows
    if {[[$params getBottomLayer] getName] eq "M7"} {
      $params setYBottomEnclosure $m7_enclosure
    }
    set copy [odb::dbVia_create $block ${name}_rows_$rows]
    if {[$via getViaGenerateRule] ne "NULL"} {
      $copy setViaGenerateRule [$via getViaGenerateRule]
    }
    $copy setViaParams $params
  }
  dict set replaced $via $copy
}
if {[dict size $replaced] != 3 || !$m7_enclosure} {
  utl::error FLW 1050 "expected 3 stack vias to replace, found [dict size $replaced]"
}

set count 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set boxes {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [dict exists $replaced [$box getBlockVia]]} {
        lappend boxes $box
      }
    }
    foreach box $boxes {
      lassign [$box getViaXY] x y
      set copy [dict get $replaced [$box getBlockVia]]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $copy $x $y $type
      incr count
    }
  }
}
utl::info FLW 1051 "$count stack vias made again with $rows rows"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
