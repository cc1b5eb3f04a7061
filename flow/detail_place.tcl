source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/flow.sdc

# The test modes' case-analysis points are the outputs of these two buffers,
# so repair neither removes nor resizes them.
set_dont_touch [get_cells {u_tap.u_test_mode_buffer.u_cell u_control.u_bist_active_buffer.u_cell}]

# port buffers
# They follow scan stitching, which gives the scan ports their loads.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

repair_design

# Setup is repaired to a 20 ps margin, which the clock tree and routing take
# back and which ideal clocks and placement parasitics do not show.
repair_timing -setup -setup_margin 20

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source flow/checks.tcl
write_db $::env(STAGE_OUTPUT)
