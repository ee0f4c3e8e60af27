read_db $::env(STRIP_ODB)
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match $::env(STRIP_PORTS) [$bterm getName]]} continue
  odb::dbBTerm_destroy $bterm
  incr removed
}
if {!$removed} { utl::error FLW 930 "no port matches $::env(STRIP_PORTS)" }
write_verilog $::env(STRIP_NETLIST)
