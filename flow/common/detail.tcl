# Detailed placement

source flow/common/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

source flow/common/save.tcl
