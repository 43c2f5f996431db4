# Times in ps, capacitance in fF. Sign-off sets SIGNOFF_MODE to func or
# shift. Without it the flow's mode applies: func timing with scan_en left
# free, so that shift paths get hold repair and the enable tree is built.
if {![info exists ::slice_mode]} {
  set ::slice_mode flow
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set ::slice_mode $::env(SIGNOFF_MODE)
}
if {$::slice_mode ni {flow func shift}} {
  error "ppb_slice.sdc: unknown mode $::slice_mode"
}

# the abstract views are written without drivers, because write_timing_model
# would count the clock port's driver into every arc
if {![info exists ::slice_port_drivers]} {
  set ::slice_port_drivers 1
}

# clk
if {$::slice_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 909
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their delays carry 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# test mode
# scan_en is held low in func, so capture paths are timed as functional paths
if {$::slice_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# scan_en is held high in shift, so the chains are timed on the shift clock
if {$::slice_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# ports by interface
set ingress_ports [get_ports {in_valid in_hdr[*] in_l3_off[*]}]
set response_ports [get_ports {rsp_valid rsp_slot[*] rsp_action[*]}]
set dispatch_ports [get_ports {dsp_valid dsp_slot[*]}]
set control_ports [get_ports {rst_n scan_en}]
set free_ports [get_ports {free_valid free_slot[*]}]
set output_ports [get_ports {out_valid out_hdr[*] out_port[*]}]
set scan_in_ports [get_ports {scan_in[*]}]
set scan_out_ports [get_ports {scan_out[*]}]

# drivers and loads
# a top repeater drives every input, and the top buffers each output
# within about 40 um of the pin
if {$::slice_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs from top registers
# Every input is launched by a top register up to about 300 um away, which
# costs 70 ps of clock to output and about 120 ps of repeated M7 route at
# the slow corner, plus 30 ps of clock skew between the levels.
set top_launch_max 250
set top_launch_min 20
set_input_delay {*}$outside -max $top_launch_max $ingress_ports
set_input_delay {*}$outside -min $top_launch_min $ingress_ports
set_input_delay {*}$outside -max $top_launch_max $response_ports
set_input_delay {*}$outside -min $top_launch_min $response_ports
set_input_delay {*}$outside -max $top_launch_max $dispatch_ports
set_input_delay {*}$outside -min $top_launch_min $dispatch_ports
set_input_delay {*}$outside -max $top_launch_max $control_ports
set_input_delay {*}$outside -min $top_launch_min $control_ports

# free slot to the top's steering
# The top steers the next header from free_valid in the same cycle, so
# the route, the round-robin choice and the header select come after it.
set_output_delay {*}$outside -max 450 $free_ports
set_output_delay {*}$outside -min 0 $free_ports

# dispatch outputs to the clamps, the 4:1 mux and the output FIFO
set_output_delay {*}$outside -max 300 $output_ports
set_output_delay {*}$outside -min 0 $output_ports

# scan chains
# In shift the top's scan ports take 4 ns at its own edge, and the route
# from there to a slice's north edge is allowed 0.5 ns.
if {$::slice_mode eq "shift"} {
  set_input_delay {*}$outside -max 4500 $scan_in_ports
  set_output_delay {*}$outside -max 4500 $scan_out_ports
} else {
  set_input_delay {*}$outside -max $top_launch_max $scan_in_ports
  set_output_delay {*}$outside -max 300 $scan_out_ports
}
set_input_delay {*}$outside -min $top_launch_min $scan_in_ports
set_output_delay {*}$outside -min 0 $scan_out_ports
