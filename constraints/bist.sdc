set clk_period 938
set reg_clk_period 4000
set tck_period 10000
source constraints/clocks.tcl

# BIST: the multiplexers select the BIST controller, and the test-mode bit is live
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins u_control.u_bist_active_buffer.u_cell/Y]

set unit_budget 375
set l1_budget 470
set register_budget 2000

set scan_budget 0
source constraints/interfaces.tcl

set tester_clock 0
source constraints/crossings.tcl

# The tester drives scan_in and strobes scan_out only in shift mode, so here
# they are bounded like asynchronous ports, by one register-port period.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
