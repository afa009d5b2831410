# First global placement

source flow/common/open.tcl

# place for wire length alone, to give the scan chains their order
global_placement -density $place_density

source flow/common/save.tcl
