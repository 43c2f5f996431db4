run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
slice-place-1,ppb_slice,a7c1f0e,placement,+187.0,0,not run,not run,not run,10737,23441,first placement of the slice RTL on the designed floorplan (slow corner; scan flops and clock gates in; ideal clocks)
top-trial-0,ppb_top,-,placement,-697.9,-2722390,not run,not run,not run,94303,59819,floorplan trial with a port-compatible stand-in netlist; decided the registered clamp enables
