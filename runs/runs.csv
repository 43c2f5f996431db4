run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
slice-place-1,ppb_slice,c016349,placement,+187.0,0,not run,not run,not run,10737,23441,first placement of the slice RTL on the designed floorplan (slow corner; scan flops and clock gates in; ideal clocks)
top-trial-0,ppb_top,-,placement,-697.9,-2722390,not run,not run,not run,94303,59819,floorplan trial with a port-compatible stand-in netlist; decided the registered clamp enables
top-place-1,ppb_top,aec25b8,placement,-608.7,-2657020,-6.6,not run,not run,98219,95648,first placement of the real top netlist; grid fixed by row clearance at the slices; band too full (13102 um2 of cells in 20159 um2 of VDD rows); worst paths in the done select and merged clamp enables
