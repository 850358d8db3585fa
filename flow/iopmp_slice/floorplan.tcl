set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set m4_pitch [[$tech findLayer M4] getPitch]

# SRAMs by stage
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
    continue
  }
  if {![regexp {g_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} {
    utl::error FLW 910 "[$inst getName] names no stage"
  }
  dict set srams $stage $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3}} {
  utl::error FLW 911 "the floorplan holds the SRAMs of stages 0 to 3, found [lsort -integer [dict keys $srams]]"
}
set master [[dict get $srams 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]

# two columns, pins facing west
# the channel in front of the west column also holds the port registers, so it gets the larger share
set west_share 0.55
set free_width [expr {$core_right - $core_left - 2 * $sram_width}]
set west_x [expr {$core_left + $site_width * round($west_share * $free_width / $site_width)}]
set east_x [expr {$core_left + $site_width * int(($core_right - $sram_width - $core_left) / $site_width)}]

# rows flush with the core edges, on the M4 tracks of the SRAM pins
set south_y [expr {$m4_pitch * int(ceil(double($core_bottom) / $m4_pitch))}]
set north_y [expr {$m4_pitch * int(($core_top - $sram_height) / $m4_pitch)}]

# stages run up the west column and down the east one
set places [dict create \
  0 [list $west_x $south_y] \
  1 [list $west_x $north_y] \
  2 [list $east_x $north_y] \
  3 [list $east_x $south_y]]

set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
dict for {stage inst} $srams {
  lassign [dict get $places $stage] x y
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo 0
}

# the gap between the SRAMs of a column is a routing channel
# the blockages are soft, so that the taps in its rows stay legal and only the placer keeps out
foreach x [list $west_x $east_x] {
  set channel [odb::dbBlockage_create $block $x [expr {$south_y + $sram_height}] [expr {$x + $sram_width}] $north_y]
  $channel setSoft
}

# pins on the west edge in the spine's bus order, south to north
set groups {
  check_valid check_domain check_first check_last check_write
  entry_op entry_index entry_data
  clk reset scan_en scan_in scan_out
  result_valid result_head result_carry result_lanes result_parity result_tail result_entry_valid result_entry
}
set ordered {}
foreach group $groups {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^${group}\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 912 "no port $group"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $ordered} {
    utl::error FLW 913 "port [$bterm getName] has no place in the pin plan"
  }
}

set tracks [expr {($core_top - $core_bottom) / $m4_pitch / [llength $ordered]}]
set first [expr {$core_bottom + ($core_top - $core_bottom - ([llength $ordered] - 1) * $tracks * $m4_pitch) / 2}]
set track_offset [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_offset [lindex $track_offset 0]
set index 0
foreach name $ordered {
  set y [expr {$first + $index * $tracks * $m4_pitch}]
  set y [expr {$track_offset + $m4_pitch * round(double($y - $track_offset) / $m4_pitch)}]
  place_pin -pin_name $name -layer M4 -location [list 0.120 [expr {double($y) / $dbu}]] -pin_size {0.240 0.024} \
    -force_to_die_boundary
  incr index
}
utl::info FLW 914 "[llength $ordered] pins on the west edge, [format %.3f [expr {$tracks * $m4_pitch / double($dbu)}]] um apart"
