source flow/settings.tcl
read_db $::env(BUILD_DIR)/6_final.odb

# routed signals over the cells, without fill and the supply grid
set picture {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V7" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -width 1200 [file normalize $::env(ROUTE_IMAGE)]
  exit
}
gui::show $picture false
