# Scan flops in place of plain ones: DFFHQNx<n> becomes SDFHx<n> of the same flavour

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet scan_en]
set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name
foreach inst $plain_flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
}
puts "scan: [llength $plain_flops] flops swapped to SDFH"
global_connect
