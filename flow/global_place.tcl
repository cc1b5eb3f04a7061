source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/flow.sdc

# The test modes' case-analysis points are the outputs of these two buffers,
# so repair neither removes nor resizes them.
set_dont_touch [get_cells {u_tap.u_test_mode_buffer.u_cell u_control.u_bist_active_buffer.u_cell}]

global_placement -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
global_connect

source flow/checks.tcl
write_db $::env(STAGE_OUTPUT)
