# Scan chains

# Chains 0 to 6 and those of the partitions (8 to 55) run on clk, chain 7 on ring_clk. Scan pins
# take the stream budgets in the functional mode and half the period in shift.
set scan_in_delay [dict get {func 355 shift 5000} $mode]
set scan_out_delay [dict get {func 285 shift 5000} $mode]
set ring_scan_in_delay [dict get {func 3600 shift 5000} $mode]
set ring_scan_out_delay [dict get {func 3600 shift 5000} $mode]

set clk_chains {0 1 2 3 4 5 6}
for {set chain 8} {$chain < 56} {incr chain} {
  lappend clk_chains $chain
}
set clk_scan_in [get_ports [concat {scan_en test_mode} [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]]
set clk_scan_out [get_ports [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]

set_input_delay {*}$outside -max $scan_in_delay $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max $scan_out_delay $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

set_input_delay {*}$ring_outside -max $ring_scan_in_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_out_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]
