# picture of the finished top (TOP_PICTURE_STAGE, its last stage): cells, tiles, SRAMs and the
# signal layers, without the M1 and M2 rails and the M8 and M9 mesh, which would hide the rest
read_db $::env(TOP_BUILD)/$::env(TOP_PICTURE_STAGE).odb
set image $::env(TOP_BUILD)/route.png

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.6 $image
}
gui::show $view false
