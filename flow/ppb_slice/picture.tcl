# layout picture of the placed or routed slice: cells, SRAMs, pins, wires
# and the M6 straps
read_db $::env(RESULTS_DIR)/$::env(SLICE_VIEW_SOURCE).odb

proc slice_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M5" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set picture [expr {$::env(SLICE_VIEW_SOURCE) eq "6_final" ? "routed" : "placed"}]
  save_image -resolution 0.2 $::env(WORK_HOME)/ppb_slice_$picture.png
}

gui::show slice_picture false
