foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
read_def $::env(VIEWS_DEF)

# ROUTED ENGINE
# Fill is left out, so that the cells and wires show. The image is about
# 800 pixels wide.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 800.0}] $::env(VIEWS_PICTURE)
