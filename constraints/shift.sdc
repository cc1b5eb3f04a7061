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
# TCK is held while the chains shift and the TAP is not on them, so that
# enable is held at its shift value here. Timed from the shift clock it would
# be a crossing whose 4 ns bound the 4.5 ns scan budget alone exceeds.
set_case_analysis 1 [get_pins u_tap.u_data_gate.u_cell/SE]

# scan chains
set_input_delay {*}$core -max 4500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 4500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
