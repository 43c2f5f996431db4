# the slice's whole abstract, M6 obstruction included, for detailed route
source $::env(PROJECT_ROOT)/flow/ppb_top/slice_abstract.tcl
slice_abstract_swap $::env(SLICE_VIEWS)/ppb_slice.lef ppb_slice ppb_slice_routed
