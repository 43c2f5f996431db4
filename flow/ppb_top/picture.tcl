# layout picture of the placed top: band, SRAMs, slices, keep-out and pins
read_db $::env(RESULTS_DIR)/3_place.odb

proc top_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -resolution 0.25 $::env(WORK_HOME)/ppb_top_placed.png
}

gui::show top_picture false
