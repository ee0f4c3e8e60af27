# SCAN FLOPS
# Every plain flop becomes sg13g2_sdfrbpq_1 and its test enable joins scan_en.
# The scan inputs stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 910 "scan_en drives nothing" }

# The scan flop has two pins more, which swapMaster refuses, so the flop is
# made anew under its own name with the same connections.
proc replace_flop {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  return $scan_inst
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $name]} {
    incr kept
    continue
  }
  if {![string match sg13g2_dfrbp* $name]} {
    if {[[$inst getMaster] isSequential] && ![string match *lgcp* $name]} {
      utl::error FLW 911 "[$inst getName] is a $name, which has no scan twin here"
    }
    continue
  }
  set inverted [$inst findITerm Q_N]
  if {$inverted ne "NULL" && [$inverted getNet] ne "NULL"} {
    utl::error FLW 912 "[$inst getName] uses Q_N, which sg13g2_sdfrbpq_1 lacks"
  }
  set scan_inst [replace_flop $inst $scan_master]
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 914 "swapped $swapped flops to sg13g2_sdfrbpq_1, $kept were scan flops already"
