# Every crossing between the three clocks is bounded to one period of the
# destination clock, at most one register-port period, and has no hold check.
set core_bound [expr {min($clk_period, 4000)}]
set register_bound [expr {min($reg_clk_period, 4000)}]
set test_bound [expr {min($tck_period, 4000)}]

# core clock and register clock
if {!$tester_clock} {
    # request level with held address and data, into the core synchronizer
    set_max_delay $core_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

    # done and idle levels with held read data, back to the register side
    set_max_delay $register_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

    # The flow's file keeps shift mode's hold check on these crossings, where
    # clk and reg_clk are one tester clock, as a check against the same edge.
    if {[info exists shift_crossing_hold] && $shift_crossing_hold} {
        set_min_delay 0 -from [get_clocks reg_clk] -to [get_clocks clk]
        set_min_delay 0 -from [get_clocks clk] -to [get_clocks reg_clk]
    } else {
        set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
        set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
    }
}

# TAP clock into the core
# BIST run bit into the core synchronizer
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The test-mode bit is written only while rst_n is low, so it is static once the core runs.
set_max_delay 4000 -ignore_clock_latency -through [get_pins u_tap.u_test_mode_buffer.u_cell/Y]
set_false_path -hold -through [get_pins u_tap.u_test_mode_buffer.u_cell/Y]

# core into the TAP
# BIST done and fail flags into the TAP synchronizers
set_max_delay $test_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# asynchronous reset pins
# A path is timed only from a port with an arrival, so each reset pin gets a
# zero input delay on its own domain's clock before its bound.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]

# each reaches only its domain's reset synchronizer, or the scan-mode bypass of it
set_max_delay $core_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $register_bound -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# trst_n clears the TAP flops asynchronously
set_max_delay $test_bound -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
