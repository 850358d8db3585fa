# the 4 KB page rule, cut at the range unit's output: range_illegal becomes the old rule ORed with the crossing
# the net that a chain of buffers starts from
proc buffered_from {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc new_cell {name master_name pins} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc output_net {inst_name masters} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 991 "$inst_name is not in the routed top"
  }
  set master [[$inst getMaster] getName]
  if {![string match $masters $master]} {
    utl::error FLW 992 "$inst_name is a $master, not a $masters"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# a net that must reach an input of a given cell, through buffers at most
proc feeds {net inst_name} {
  global block
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [buffered_from [$iterm getNet]] eq $net} {
      return
    }
  }
  utl::error FLW 993 "[$net getName] does not reach $inst_name"
}

# the adder's propagate bits 12 to 14 and its carry into bit 12 (inverted), found by the synthesized cells that
# make them and the sum gates that they feed; a SAT proof of the patched netlist against the patched RTL checked
# these functions
set propagate {}
foreach bit {12 13 14} cell {_396_ _383_ _369_} sum {_600_ _597_ _562_} {
  set net [output_net u_range/$cell OA2*]
  feeds $net u_range/$sum
  lappend propagate $net
}
set carry_12_n [output_net u_range/_599_ OA22*]
feeds $carry_12_n u_range/_600_
set start_bits {}
foreach bit {12 13 14} {
  set net [$block findNet "issue_addr\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    utl::error FLW 994 "issue_addr\[$bit\] is not in the routed top"
  }
  lappend start_bits [buffered_from $net]
}

# the old rule's last gate, whose carry term (the end of the space) the page rule takes over
set rule [$block findInst u_range/_767_]
set old_carry [output_net u_range/_766_ AND3*]
if {[output_net u_range/_767_ AO21*] ne [buffered_from [$block findNet range_illegal]] || [[$rule findITerm B] getNet] ne $old_carry} {
  utl::error FLW 995 "range_illegal is not u_range/_767_ with the carry term of u_range/_766_"
}

# the burst leaves its page when the addend has a page bit or the low 12 bits carry into the page bits; for a
# FIXED or WRAP burst the addend is zero and nothing carries
set clear {}
foreach bit {12 13 14} propagate_bit $propagate start $start_bits {
  set net [odb::dbNet_create $block u_range/page_addend_clear_$bit]
  new_cell u_range/page_xnor_$bit XNOR2x1_ASAP7_75t_L [dict create A $propagate_bit B $start Y $net]
  lappend clear $net
}
set page_clear [odb::dbNet_create $block u_range/page_addend_clear]
new_cell u_range/page_and AND3x1_ASAP7_75t_L [dict create A [lindex $clear 0] B [lindex $clear 1] C [lindex $clear 2] Y $page_clear]
set crossing [odb::dbNet_create $block u_range/page_crossing]
new_cell u_range/page_nand NAND2x1_ASAP7_75t_L [dict create A $page_clear B $carry_12_n Y $crossing]

# the crossing replaces the carry term, whose AND gate is then unread and removed
set term [$rule findITerm B]
$term disconnect
$term connect $crossing
odb::dbInst_destroy [$block findInst u_range/_766_]
odb::dbNet_destroy $old_carry
utl::info FLW 996 "page rule patched: range_illegal = u_range/_767_ with [$crossing getName] for the carry term of u_range/_766_"
