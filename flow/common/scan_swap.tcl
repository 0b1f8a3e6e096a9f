# plain flops to scan flops
# DFFHQN and SDFH differ in their terminals, so swapMaster refuses them: each flop is rebuilt under its own
# name with CLK, D and QN on the same nets and SE on scan_en. SI stays open until the chains are stitched.
# Flops with an asynchronous clear (reset synchronizers) have no scan twin and are left as they are.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

foreach inst $plain_flops {
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
}

puts "scan swap: [llength $plain_flops] flops to [$scan_master getName]"
