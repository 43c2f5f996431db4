proc setting {name {default ""}} {
    if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} {
        return $::env(FLAT_$name)
    }
    if {$default ne ""} {
        return $default
    }
    error "flat_timing: FLAT_$name is not set"
}

set mode [setting MODE]
set corner [setting CORNER]
set out_dir [setting OUT]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set path_count [setting PATHS 10]
file mkdir $out_dir
set summary [open $out_dir/summary.tsv w]
set paths [open $out_dir/paths.rpt w]

proc emit {args} {
    puts $::summary [join $args "\t"]
    flush $::summary
}

proc step {name} {
    emit time $name [expr {[clock milliseconds] - $::started}]
}

# with_output_to_variable runs its body in its own scope and hides errors, so reports are captured here
proc capture {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$code} {
        error $result
    }
    return $text
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

set started [clock milliseconds]
emit info mode $mode
emit info corner $corner

# libraries of the corner
foreach lib [setting LIBERTY] {
    read_liberty $lib
}
emit info liberty [llength [setting LIBERTY]]

step liberty

# netlists
read_verilog [setting SLICE_NETLIST]
read_verilog [setting TOP_NETLIST]
link_design ppb_top
foreach slice $slices {
    set inside [llength [get_cells -quiet $slice/*]]
    if {$inside == 0} {
        error "flat_timing: $slice holds no cells, so the slice netlist was not linked under it"
    }
    emit count cells_$slice $inside
}
emit count cells_top [llength [get_cells -quiet *]]

step netlists

# parasitics
# The slice's SPEF is read once for every copy, with its nets under the copy's path.
set top_spef [setting TOP_SPEF]
if {$top_spef ne "none"} {
    read_spef $top_spef
}
set slice_spef [setting SLICE_SPEF]
if {$slice_spef ne "none"} {
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
}
emit info parasitics [setting PARASITICS]

step parasitics

# constraints of the mode
# The top's constraints name only its own SRAMs, so the slice SRAMs get the same 10% here as in the slice's
# constraints, because their views are typical only. The global derates of the constraints leave these alone.
set slice_srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x64}]
if {[llength $slice_srams] == 0} {
    error "flat_timing: no slice SRAM in the libraries"
}
set_timing_derate -cell_delay -early 0.90 $slice_srams
set_timing_derate -cell_delay -late 1.10 $slice_srams

# The slice is a module here, not the abstract, so the abstract's derate is switched off.
set ::env(SIGNOFF_MODE) $mode
set ::env(SLICE_VIEW_TYPICAL) 0
set clocks [setting CLOCKS propagated]
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
# The constraints run at global level and set variables of their own (slices, mode), so the session's are
# put aside while they are read.
namespace eval flat {}
set flat::kept {}
foreach name {mode corner out_dir slices path_count summary paths started clocks} {
    dict set flat::kept $name [set $name]
}
read_sdc [setting SDC]
dict for {name value} $flat::kept {
    set $name $value
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
} else {
    # Before the tree the constraints may put the slice's insertion delay at its clock pin as a negative
    # latency, for the abstract whose arcs hold it. Linked flat, that latency would reach the slice's own
    # registers, so it is set to 0 there and every register of both levels sees the ideal edge.
    # unset_clock_latency on these pins left OpenSTA with slacks of 1e15 ps, so it is not used.
    set_clock_latency 0 [get_pins [lmap slice $slices { string cat $slice /clk }]]
}
emit info clocks $clocks
# port budgets count from the register nearest the mean arrival over both levels here
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        emit info reference $key
    }
}

step constraints

# annotation
# Drivers that reach no load (dummy clock loads, unused SRAM outputs) have no parasitics, and are counted apart.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "flat_timing: no count in report_parasitic_annotation"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "flat_timing: report_parasitic_annotation names $name, which is no pin"
    }
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    if {[$edges has_next]} {
        lappend unannotated $name
    } else {
        incr unloaded
    }
    $edges finish
}
if {$unloaded + [llength $unannotated] != $listed} {
    error "flat_timing: $listed unannotated drivers counted, [expr {$unloaded + [llength $unannotated]}] read"
}
puts $paths "Parasitic annotation: $listed drivers without parasitics, $unloaded of them with no load"
foreach name [lrange $unannotated 0 49] {
    puts $paths "  no parasitics: $name"
}
emit count unannotated_drivers [llength $unannotated]
emit count unannotated_unloaded_drivers $unloaded
emit count partially_annotated_drivers [expr {[info exists partial] ? $partial : 0}]

step annotation

# registers and their clocks
proc level_of {name} {
    if {[regexp {^(u_slice[0-3])/} $name -> slice]} {
        return $slice
    }
    return top
}

set unclocked 0
set no_arrival 0
set register_count 0
array set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    incr register_count
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {![llength $names]} {
        incr unclocked
        continue
    }
    if {"clk" ni $names} continue
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e9 || abs($early) > 1e9} {
        incr no_arrival
        continue
    }
    lappend arrivals([level_of [get_full_name $pin]]) [expr {($late + $early) / 2.0}]
}
emit count register_clock_pins $register_count
emit count unclocked_register_pins $unclocked
emit count registers_without_arrival $no_arrival
foreach level [concat top $slices] {
    if {![info exists arrivals($level)]} {
        emit clock $level 0 - - -
        continue
    }
    set values $arrivals($level)
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    emit clock $level [llength $values] \
        [format %.1f [tcl::mathfunc::min {*}$values]] \
        [format %.1f [expr {$total / [llength $values]}]] \
        [format %.1f [tcl::mathfunc::max {*}$values]]
}

step registers

# slack summary
proc start_name {end} {
    return [get_full_name [[[$end path] start_path] pin]]
}

proc end_name {end} {
    return [get_full_name [[$end path] pin]]
}

foreach check {setup hold} side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    if {abs($worst) > 1e-3} {
        emit slack $check none 0 0
    } else {
        emit slack $check [ps $worst] [ps $total] $count
    }
}

step slack

# worst endpoints
foreach check {setup hold} side {max min} {
    set rank 0
    foreach end [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
        incr rank
        set from [start_name $end]
        set to [end_name $end]
        emit path $check $rank [ps [$end slack]] [level_of $from] [level_of $to] $from $to
    }
    puts $paths "\n==== worst $check paths, $mode, $corner"
    set text [capture {
        report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
    }]
    puts $paths $text
}

step endpoints

# slice boundary
# Each slice input and output is taken as a through point, so the worst path into and out of every copy
# is reported, whatever the slack of the block as a whole.
foreach slice $slices {
    foreach direction {in out} {
        set filter [expr {$direction eq "in" ? "direction == input" : "direction == output"}]
        set boundary [get_pins -quiet $slice/* -filter $filter]
        if {$direction eq "in"} {
            set boundary [lsearch -all -inline -not -exact $boundary [get_pins $slice/clk]]
        }
        if {![llength $boundary]} {
            error "flat_timing: no $direction pins on $slice"
        }
        foreach check {setup hold} side {max min} {
            set found [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1]
            if {![llength $found]} {
                emit cross $check $slice $direction none - -
                continue
            }
            set end [lindex $found 0]
            emit cross $check $slice $direction [ps [$end slack]] [start_name $end] [end_name $end]
            puts $paths "\n==== worst $check path $direction of $slice, $mode, $corner"
            set text [capture {
                report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 1
            }]
            puts $paths $text
        }
    }
}

step boundary
close $paths
emit end ok
close $summary
