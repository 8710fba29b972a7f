# Scan flops in place of plain ones, before placement so that placed timing sees them
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# DFFHQNx<n> and SDFHx<n> share D, CLK and QN, but odb swaps masters only between cells with
# the same pins, so each flop is rebuilt under its own name. The reset synchronizers keep
# their asynchronous-reset flops, for which ASAP7 has no scan version.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name]} {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 710 "No scan flop for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }

  # Until the chains are stitched, each flop shifts from its own output.
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr replaced
}

puts "Scan flops: $replaced replaced, $kept plain flops kept"
