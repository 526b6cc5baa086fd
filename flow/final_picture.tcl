# LAYOUT PICTURE
# Drawn by the open layout viewer from the final DEF, because the layout tool draws no pictures.
set platform $::env(PICTURE_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(PICTURE_DEF)

# The viewer only draws from inside its own event loop, so the drawing runs as a callback.
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  save_image -resolution [expr {$height / $::env(PICTURE_HEIGHT)}] $::env(PICTURE_PNG)
}
gui::show "draw_layout" false
