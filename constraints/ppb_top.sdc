# Sign-off sets SIGNOFF_MODE. Without it the flow's mode applies: func timing with scan_en left free, because
# the resizer leaves a net under case analysis unbuffered and its slew then spoils every gate that it reaches.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {![info exists mode]} {
    set mode flow
}
if {$mode ni {flow func func_half shift}} {
    error "ppb_top.sdc: unknown mode $mode"
}

# slice abstract with a typical view only gets the SRAMs' derate
if {![info exists slice_view_typical]} {
    set slice_view_typical [expr {[info exists ::env(SLICE_VIEW_TYPICAL)] && $::env(SLICE_VIEW_TYPICAL)}]
}

# clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period 909 [get_ports clk]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM views are typical only, so they carry 10% instead of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
if {$slice_view_typical} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */ppb_slice]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */ppb_slice]
}

# clock plan before the tree
# Every arc of the slice views counts the slice's own insertion delay (about
# 330 ps at the slow corner), and the tree clocks the slice pins that much
# earlier than the top's registers. Until the tree is built, a negative ideal
# latency on the slice clock pins stands in for it, and the SRAMs are clocked
# about one gate ahead of the registers, so that the top's registers and its
# ports keep the ideal edge.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set slice_insertion 330
    set slices [get_cells -quiet -hierarchical -filter "ref_name == ppb_slice"]
    if {[llength $slices]} {
        set_clock_latency [expr {-$slice_insertion}] [get_pins -of_objects $slices -filter "lib_pin_name == clk"]
    }
    foreach pattern {fakeram* fakeregfile*} {
        set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
        if {[llength $cells]} {
            set_clock_latency -60 [get_pins -of_objects $cells -filter "lib_pin_name == clk"]
        }
    }
}

# mode
# scan_en selects the mode: shift loads chains, every other mode captures
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "flow"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow's own mode leaves scan_en free so that shift paths get hold repair. scan_en itself settles
    # over a slow cycle before capture and is never timed at speed, so its setup paths are left to the
    # sign-off modes, which hold it at a constant.
    set_false_path -setup -from [get_ports scan_en]
}

# The clamp cells are found from the switched slices' outputs, through any buffers that repair put in between.
proc clamp_enable_pins {slices} {
    set found {}
    foreach slice $slices {
        set frontier [get_pins -quiet -of_objects [get_cells $slice] -filter "direction == output"]
        while {[llength $frontier]} {
            set next {}
            foreach driver $frontier {
                set net [get_nets -quiet -of_objects $driver]
                if {$net eq ""} continue
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -of_objects $load]
                    set master [get_property $cell ref_name]
                    if {[string match AND2x* $master] && [get_property $load lib_pin_name] eq "A"} {
                        lappend found [get_pins -of_objects $cell -filter "lib_pin_name == B"]
                    } elseif {[string match BUFx* $master] || [string match HB*x* $master]} {
                        lappend next [get_pins -of_objects $cell -filter "direction == output"]
                    }
                }
            }
            set frontier $next
        }
    }
    return $found
}

# Slices 2 and 3 are off in the half-port profile: their clamps hold every output at 0.
if {$mode eq "func_half"} {
    set clamp_enables [clamp_enable_pins {u_slice2 u_slice3}]
    if {![llength $clamp_enables]} {
        error "ppb_top.sdc: no clamp found on the outputs of u_slice2 and u_slice3"
    }
    set_case_analysis 0 $clamp_enables
}

# ports
source /opt/signoff/sdc.tcl

# the hand-off views are written without drivers, because write_timing_model
# would count the clock port's driver into every arc
if {![info exists top_port_drivers]} {
    set top_port_drivers 1
}
if {$top_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

proc port_budget {clock budget inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -min 0 $inputs
        set_input_delay {*}$outside -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min 0 $outputs
        set_output_delay {*}$outside -max $budget $outputs
    }
}

# parser, west
port_budget clk 320 [get_ports {prs_valid prs_hdr[*] prs_key[*] prs_flow[*] prs_len[*] prs_l3_off[*]}] [get_ports prs_ready]

# search request and response, north
port_budget clk 500 [get_ports srq_ready] [get_ports {srq_valid srq_tag[*] srq_key[*]}]
port_budget clk 480 [get_ports {srs_valid srs_tag[*] srs_action[*]}] [get_ports srs_credit]

# traffic manager, east
port_budget clk 360 [get_ports tmd_ready] [get_ports {tmd_valid tmd_hdr[*] tmd_flow[*] tmd_len[*] tmd_port[*]}]

# ring, south
port_budget ring_clk 4000 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# scan, west
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
lappend clk_scan_in [get_ports scan_en]
set ring_scan_in [get_ports {scan_in[48]}]
set ring_scan_out [get_ports {scan_out[48]}]
port_budget ring_clk 4000 $ring_scan_in $ring_scan_out
# In functional modes the scan ports carry no data, and they take the budget of the parser beside them.
if {$mode eq "shift"} {
    port_budget clk 4000 $clk_scan_in $clk_scan_out
} else {
    port_budget clk 320 $clk_scan_in $clk_scan_out
    # The tester samples scan_out only while scan_en is high, on the 10 ns shift clock. At-speed capture
    # leaves scan_en low and the captured state is observed in the next shift, after scan_en has risen
    # over a slow cycle, so a chain's last flop has no functional path to its scan_out port.
    set_false_path -to $clk_scan_out
}

# resets
# rst_n and ring_rst_n are asynchronous and reach only the reset synchronizers, the slice reset flops and the
# clamps' isolation registers, which they clear or set at once, and both release within one core cycle.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk crossings
# The ring control bits and the counter handshake cross through two-flop synchronizers, and the snapshot
# register is held for the whole handshake, so the bound is one core period to keep the bits together.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the synchronizers settle the value, so hold across the crossing is not checked
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
