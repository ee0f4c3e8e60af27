# DESIGN
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)
file mkdir $::env(PICTURE_DIR)

# The congestion map needs routes of this session
set_routing_layers -signal $::env(PICTURE_LAYERS)
global_route -allow_congestion -verbose

# Images are saved only once the viewer runs
proc draw_pictures {} {
  set out $::env(PICTURE_DIR)
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 1200.0}]

  # PLACEMENT
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $resolution $out/placement.png

  # CONGESTION
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $resolution $out/congestion.png
}

gui::show "draw_pictures; exit" false
