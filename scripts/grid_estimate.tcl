# Static IR estimate of the top's grid at placement, per rail, with the bumps as sources.
# openroad -exit -no_splash scripts/grid_estimate.tcl, with
#   GRID_DB     placed top database (3_place.odb or later)
#   GRID_BUMPS  bump sources (signoff/ppb_top.bumps.toml, written from this grid)
#   GRID_OUT    folder for the voltage maps and the summary
#   GRID_POWER  watts of the top's own cells and SRAMs, and of each slice
# Power is spread over the top's cells and SRAMs by area; each slice draws its own power. The figures
# are estimates for judging the grid before routing: sign-off's ir check on the routed top is the measure.

foreach name {GRID_DB GRID_BUMPS GRID_OUT GRID_POWER} {
  if {![info exists ::env($name)]} {
    puts "grid estimate: $name is not set"
    exit 1
  }
}
lassign $::env(GRID_POWER) top_watts slice_watts
set limit_percent 2.1
set supply_volts 0.7
file mkdir $::env(GRID_OUT)

read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# sheet resistance from the platform's per-micron figures at each layer's minimum width; M8 and M9,
# which the platform leaves without resistance, take M7's
set per_micron {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
dict for {layer ohms} $per_micron {
  set tech_layer [$tech findLayer $layer]
  $tech_layer setResistance [expr {$ohms * [$tech_layer getWidth] / double($dbu)}]
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $via] setResistance $ohms
}

# bump sources
set handle [open $::env(GRID_BUMPS)]
set bumps [read $handle]
close $handle
set sources [dict create]
foreach line [split $bumps "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net body]} {
    foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
      dict lappend sources $net [list $layer $x $y]
    }
  }
}
foreach net {VDD VDD_SW VSS} {
  if {![dict exists $sources $net]} {
    puts "grid estimate: no bump source for $net in $::env(GRID_BUMPS)"
    exit 1
  }
}

# power by area
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ppb_slice" || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set top_area [expr {$top_area + [$master getWidth] * double([$master getHeight])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "ppb_slice"} {
    set watts $slice_watts
  } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  } else {
    set watts [expr {$top_watts * [$master getWidth] * double([$master getHeight]) / $top_area}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# each rail's bumps become its only port
proc feed_from_bumps {block tech net points} {
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net grid_estimate_source]
  }
  set pin [odb::dbBPin_create $port]
  set dbu [$block getDbUnitsPerMicron]
  foreach point $points {
    lassign $point layer x y
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - 50}] [expr {$cy - 50}] [expr {$cx + 50}] [expr {$cy + 50}]
  }
  $pin setPlacementStatus FIRM
}

set failed 0
set summary [open $::env(GRID_OUT)/summary.txt w]
foreach name {VDD VDD_SW VSS} {
  set net [$block findNet $name]
  feed_from_bumps $block $tech $net [dict get $sources $name]
  if {[catch {analyze_power_grid -net $name -voltage_file $::env(GRID_OUT)/$name.voltage.csv} message]} {
    puts $summary "$name: analysis failed: $message"
    set failed 1
    continue
  }
  set worst 0.0
  set handle [open $::env(GRID_OUT)/$name.voltage.csv]
  gets $handle
  set count 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      puts $summary "$name: unparsed line in the voltage map: $line"
      set failed 1
      break
    }
    set drop [expr {$name eq "VSS" ? $volts : $supply_volts - $volts}]
    set worst [expr {max($worst, $drop)}]
    incr count
  }
  close $handle
  if {$count == 0} {
    puts $summary "$name: empty voltage map"
    set failed 1
    continue
  }
  set percent [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$percent <= $limit_percent ? "within" : "over"}]
  if {$percent > $limit_percent} {
    set failed 1
  }
  puts $summary [format "%s: worst drop %.2f mV, %.2f%% of %.1f V, %s the %.1f%% share (%d nodes)" \
    $name [expr {1000 * $worst}] $percent $supply_volts $verdict $limit_percent $count]
}
close $summary
set handle [open $::env(GRID_OUT)/summary.txt]
puts [read $handle]
close $handle
exit $failed
