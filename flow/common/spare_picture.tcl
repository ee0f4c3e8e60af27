# DESIGN
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells without the supply grid and wires; full spare clusters in the first
# highlight colour, small ones in the second, revision cells in the third
proc draw_spares {} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 1200.0}]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name "spare_f*" -highlight 0
  select -type Inst -name "spare_s*" -highlight 1
  select -type Inst -name "u_host.u_revision.*" -highlight 2
  save_image -resolution $resolution $::env(PICTURE_OUT)
}

gui::show "draw_spares; exit" false
