# Every slice pin is on the north edge, on M5, grouped by interface from west
# to east: ingress, dispatch, free slot, control and test, response, output.
# Header bits run from byte 0 in the west, so the ingress and output buses
# keep their byte order towards the top's ingress (west) and dispatch (east).
# Pins stay off the M5 power straps so that each leaves the edge straight.

proc bus_bits {name width} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set groups [list \
  [concat in_valid [bus_bits in_l3_off 5] [bus_bits in_hdr 256]] \
  [concat dsp_valid [bus_bits dsp_slot 8]] \
  [concat free_valid [bus_bits free_slot 8]] \
  [concat rst_n [bus_bits scan_in 8] clk scan_en [bus_bits scan_out 8]] \
  [concat rsp_valid [bus_bits rsp_slot 8] [bus_bits rsp_action 64]] \
  [concat out_valid [bus_bits out_port 4] [bus_bits out_hdr 256]]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

set pin_count 0
foreach group $groups {
  incr pin_count [llength $group]
}
if {$pin_count != [llength [$block getBTerms]]} {
  error "pins: [llength [$block getBTerms]] ports, $pin_count placed by group"
}

# free M5 tracks along the edge
set track_offset 0.012
set track_pitch 0.048
set strap_pitch $::env(SLICE_STRAP_PITCH)
set strap_low [expr {0.300 - 0.060}]
set strap_high [expr {0.612 + 0.060}]
set tracks {}
set first [expr {int(ceil(($core_left + 1.0 - $track_offset) / $track_pitch))}]
set last [expr {int(floor(([$core xMax] / double($dbu) - 1.0 - $track_offset) / $track_pitch))}]
for {set track $first} {$track <= $last} {incr track} {
  set x [expr {$track_offset + $track * $track_pitch}]
  set phase [expr {fmod($x - $core_left, $strap_pitch)}]
  if {$phase >= $strap_low && $phase <= $strap_high} {
    continue
  }
  lappend tracks $x
}

# spread the pins evenly, with four pitches between groups
set gap 4
set slots [expr {$pin_count + $gap * ([llength $groups] - 1)}]
set step [expr {[llength $tracks] / $slots}]
if {$step < 2} {
  error "pins: [llength $tracks] free tracks for $pin_count pins"
}
set slot 0
foreach group $groups {
  foreach pin $group {
    set x [lindex $tracks [expr {$slot * $step}]]
    place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -pin_size {0.024 0.4} -force_to_die_boundary
    incr slot
  }
  incr slot $gap
}
utl::report "pins: $pin_count on the north edge, one every $step free M5 tracks"
