# SCAN FLOPS
# Each plain flop of the engine becomes sg13g2_sdfrbpq_1 with its test enable on
# scan_en. The banks and tiles stay as they are.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { utl::error FLW 940 "scan_en drives nothing" }

# swapMaster refuses a master with other pins, so each flop is made again
# under its own name and with its own nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set master_name [$master getName]
  if {[string match *lgcp* $master_name]} continue
  if {![string match sg13g2_dfrbp* $master_name]} {
    utl::error FLW 941 "[$inst getName] is a $master_name, which has no scan twin here"
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "Q_N"} { utl::error FLW 942 "$name uses Q_N, which sg13g2_sdfrbpq_1 lacks" }
    lappend pins $pin $net
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
utl::info FLW 943 "$swapped flops swapped to sg13g2_sdfrbpq_1"
