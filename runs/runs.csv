run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
slice-place-1,ppb_slice,c016349,placement,+187.0,0,not run,not run,not run,10737,23441,first placement of the slice RTL on the designed floorplan (slow corner; scan flops and clock gates in; ideal clocks)
top-trial-0,ppb_top,-,placement,-697.9,-2722390,not run,not run,not run,94303,59819,floorplan trial with a port-compatible stand-in netlist; decided the registered clamp enables
top-place-1,ppb_top,5946785,placement,-606.0,-1463500,-12.2,not run,not run,95682,63639,first placement of the real top RTL (aec25b8 read -608.7 ps with the band overfull); grid fixed by row clearance at the slices; worst paths from the merged clamp enable registers and the unregistered srq_ready and tmd_ready; slice outputs not judged (view clock tree path)
