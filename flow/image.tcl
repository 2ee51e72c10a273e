source flow/settings.tcl
read_db $::env(BUILD_DIR)/3_3_detail.odb

# cells and macros without the supply grid
set picture {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -width 1200 [file normalize $::env(IMAGE)]
  exit
}
gui::show $picture false
