`verilator_config

// scan_in is read only after the chains are stitched in the layout
lint_off -rule UNUSEDSIGNAL -file "*/coil_group.sv" -match "*scan_in*"

// the package also holds the sizes of the top level
lint_off -rule UNUSEDPARAM -file "*/kspace_pkg.sv"
