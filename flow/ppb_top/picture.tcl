# layout picture of the placed or routed top: band, SRAMs, slices, keep-out,
# pins and, once routed, the top's wires on M3 to M7
read_db $::env(RESULTS_DIR)/$::env(TOP_PICTURE_SOURCE).odb

proc top_picture {} {
  set routed [expr {$::env(TOP_PICTURE_SOURCE) eq "6_final"}]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible $routed
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Signal" visible $routed
  gui::set_display_controls "Nets/Clock" visible $routed
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set picture [expr {$routed ? "routed" : "placed"}]
  save_image -resolution 0.25 $::env(WORK_HOME)/ppb_top_$picture.png
}

gui::show top_picture false
