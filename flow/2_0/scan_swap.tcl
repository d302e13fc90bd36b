# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and threshold, with SE on the scan enable and SI left
# open for stitching after placement. The reset synchronizers use DFFASRHQN, which keeps its asynchronous
# clear and has no scan twin, so the master filter leaves them out.
set db [ord::get_db]
set block [ord::get_db_block]
set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  error "scan swap: no net on port $scan_enable_port"
}
set enable_net [$enable_term getNet]

set swapped 0
set kept [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      dict incr kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # Pins are checked on the scan master before the old flop goes.
  foreach {pin net} $connections {
    if {[$scan_master findMTerm $pin] eq "NULL"} {
      error "scan swap: [$scan_master getName] has no pin $pin"
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

puts "scan swap: $swapped flops now SDFH with SE on $scan_enable_port"
dict for {master count} $kept {
  puts "scan swap: kept $count $master"
}
