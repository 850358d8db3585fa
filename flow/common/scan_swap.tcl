set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 980 "[$block getName] has no scan_en net"
}

# scan twins of the mapped flops
# SDFH and SDFL keep the edge and the inverting QN of DFFHQN and DFFLQN, and with SE low they hold exactly the same function
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $name] || ![regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_.+)$} $name -> edge drive flavour]} {
    utl::error FLW 981 "[$inst getName] is a $name, which has no scan twin"
  }

  # synchronizer flops stay plain and out of the chains, so that no shift path enters a first stage
  set module [$inst getModule]
  if {[string match iopmp_sync* [$module getName]]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDF${edge}${drive}_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 982 "no SDF${edge}${drive}_${flavour} for [$inst getName]"
  }
  set flop_name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  # the masters differ in their pins, so the flop is created again under its own name, module and place
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $flop_name 0 $module]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 983 "scan flops: $swapped swapped, $kept synchronizer flops kept plain"
