# SCAN FLOP SWAP
# Every flip-flop becomes its scan twin before placement, so that placement
# sees the scan area. SDFH has QN only, like the DFFHQN that synthesis maps
# to, so the data path is unchanged with SE low. Scan inputs stay open until
# the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 741 "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net eq "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

proc master_area { master } {
  return [expr { double([$master getWidth]) * [$master getHeight] }]
}

set swapped 0
set area_before 0.0
set area_after 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|DHL|DLL)} $master_name] } {
    continue
  }
  if { ![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive library] } {
    utl::error FLW 742 "[$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$library]
  if { $scan_master eq "NULL" } {
    utl::error FLW 743 "no SDF${edge}x${drive}_$library for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set area_before [expr { $area_before + [master_area [$inst getMaster]] }]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  set area_after [expr { $area_after + [master_area $scan_master] }]
  incr swapped
}

set dbu [$block getDbUnitsPerMicron]
utl::info FLW 744 [format "swapped %d flops to scan flops, %.1f um2 more cell area" $swapped \
  [expr { ($area_after - $area_before) / $dbu / $dbu }]]
