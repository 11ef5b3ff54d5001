# swap every flip-flop for its scan twin, with the scan enable joined and the scan input left for stitching
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library kind]} continue
  set scan_master [$db findMaster ${library}s$kind]
  if {$scan_master eq "NULL"} {
    error "no scan flip-flop for $master_name ([$inst getName])"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
