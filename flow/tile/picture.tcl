# TILE_PICTURE is place (the placed tile) or route (the finished one)
set stage $::env(TILE_PICTURE)
set database 4_place.odb
if {$stage eq "route"} {
  set database $::env(TILE_FINAL).odb
}
set tile_build build/monrovia_tile
if {[info exists ::env(TILE_BUILD)]} {
  set tile_build $::env(TILE_BUILD)
}
read_db $tile_build/$database
set image $tile_build/$stage.png

# placed cells, pins and the M5 and M6 straps; the rails would hide the cells
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.08 $image
}
gui::show $view false
