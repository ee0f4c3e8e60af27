source [file join [file dirname [info script]] cell_view.tcl]

# DESIGN
foreach lef $::env(PICTURE_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Cells without the supply grid and wires; full spare clusters in the first
# highlight colour, small ones in the second, revision cells in the third
proc draw_spares {} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  set resolution [expr {$height / 1200.0}]
  gui::fit
  cell_view {*}
  select -type Inst -name "spare_f*" -highlight 0
  select -type Inst -name "spare_s*" -highlight 1
  select -type Inst -name "u_host.u_revision.*" -highlight 2
  save_image -resolution $resolution $::env(PICTURE_OUT)
}

gui::show "draw_spares; exit" false
