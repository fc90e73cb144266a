# Scan flops: every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same
# drive and Vt, which has the same QN output. The kit's scan_replace crashes on asap7, so the
# cells are rebuilt here. SE goes to scan_en; SI is tied to the flop's own D
# until the chains are stitched, so it adds the load that a chain will.

set scan_db [ord::get_db]
set scan_block [ord::get_db_block]
set scan_enable [$scan_block findNet scan_en]
if { $scan_enable eq "NULL" } {
  error "No scan_en net to tie the scan enables to"
}

set flops {}
foreach inst [$scan_block getInsts] {
  if { [regsub {^DFF(H|L)QN(x[0-9])} [[$inst getMaster] getName] {SDF\1\2} scan_name] } {
    lappend flops [list $inst $scan_name]
  }
}

foreach entry $flops {
  lassign $entry inst scan_name
  set scan_master [$scan_db findMaster $scan_name]
  if { $scan_master eq "NULL" } {
    error "No scan master $scan_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $scan_block $scan_master $name]
  foreach term {CLK D QN} {
    if { [dict get $nets $term] ne "NULL" } {
      [$scan findITerm $term] connect [dict get $nets $term]
    }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
}

# Whatever sequential cell is left is listed, since it stays out of the chains
set others [dict create]
foreach inst [$scan_block getInsts] {
  set name [[$inst getMaster] getName]
  if { [$inst isBlock] || [string match SDF* $name] || [string match TAPCELL* $name] } {
    continue
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK" } {
      dict incr others $name
      break
    }
  }
}
puts "Scan swap: [llength $flops] flops to SDFH or SDFL, SE on [$scan_enable getName], SI tied to D"
dict for {name count} $others {
  puts "  not swapped: $count $name"
}
