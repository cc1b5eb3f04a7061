# The test modes' case-analysis points are the outputs of these two buffers,
# so repair neither removes nor resizes them.
set_dont_touch [get_cells {u_tap.u_test_mode_buffer.u_cell u_control.u_bist_active_buffer.u_cell}]
