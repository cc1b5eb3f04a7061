set clk_period 938
set reg_clk_period 4000
set tck_period 10000
source constraints/clocks.tcl

# Placement and its repair time the paths of every mode at once, so scan_en,
# the test-mode bit and BIST active have no case analysis here. The sign-off
# modes hold each of them.

set unit_budget 375
set l1_budget 470
set register_budget 2000

set scan_budget 0
source constraints/interfaces.tcl

# scan_en changes only between cycles of the 10 ns shift clock, and its port
# budget there is 4.5 ns, so it is bounded by the 5.2 ns that the budget and
# the shift clock's 0.3 ns uncertainty leave, not by the core clock.
set_max_delay 5200 -from [get_ports scan_en]

# slew limit for repair
# The slow and typical Liberty of the kit's SIMPLE group give input pins a
# default limit of 4,000 ps, and only its fast Liberty gives them 320 ps, as
# every other group does at every corner. Repair reads SS, so without this
# limit it can leave slow edges on those inputs that sign-off holds to 320 ps
# at FF, where drt-6 had 45 misses against 14 at SS. The flow holds every pin
# to 320 ps.
set_max_transition 320 [current_design]

set tester_clock 0
set shift_crossing_hold 1
source constraints/crossings.tcl

# The tester drives scan_in and strobes scan_out only in shift mode, so here
# their setup is bounded like an asynchronous port's, by one register-port
# period, and their hold is shift mode's.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
