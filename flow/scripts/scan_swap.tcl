# scan flops in place of plain ones
# scan_replace fails on this kit, so each DFFHQN (DFFLQN) becomes the SDFH (SDFL) of the same drive and
# threshold voltage here. Both have only QN with the same polarity, so the function is unchanged. SE goes to
# scan_en and SI is stitched after global placement. The reset synchronisers' flops have no scan twin and
# stay off the chains.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
    lappend plain_flops [list $inst SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
}

foreach entry $plain_flops {
  lassign $entry inst scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "scan swap: [llength $plain_flops] flops replaced by scan flops"
