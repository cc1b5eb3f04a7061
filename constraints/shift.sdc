set clk_period 10000
set reg_clk_period 10000
set tck_period 10000
source constraints/clocks.tcl

# clk and reg_clk are one tester clock on two pins
set_case_analysis 1 [get_pins u_tap.u_test_mode_buffer.u_cell/Y]

# scan_en is left free, so that its paths to every scan enable are timed
# against the shift clock with the scan budget, along with both the shift and
# the capture paths of the flops.

# every data port against the shift clock
set unit_budget 4500
set l1_budget 4500
set register_budget 4500
set scan_budget 4500
source constraints/interfaces.tcl

set tester_clock 1
source constraints/crossings.tcl

# scan_en also reaches one clock gate on tck, the TAP's data register gate.
# TCK is asynchronous to the shift clock, so that path is a crossing, bounded
# by the scan budget outside the block and the crossing bound inside it.
set_max_delay [expr {$scan_budget + $test_bound}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks tck]

# scan chains
set_input_delay {*}$core -max 4500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
