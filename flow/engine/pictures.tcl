foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 1400.0}]

# LAYOUT
# Without a window the viewer takes its default layers, which show everything.
gui::fit
save_image -resolution $resolution $out/layout.png

# PLACEMENT
# The same view without the supply grid.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
save_image -resolution $resolution $out/placement.png
