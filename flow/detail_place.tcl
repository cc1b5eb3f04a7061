source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/flow.sdc

source flow/case_points.tcl

# port buffers
# They follow scan stitching, which gives the scan ports their loads.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Slew and capacitance are repaired 20% inside their limits, which the clock
# tree, routing detours and extraction take back.
repair_design -slew_margin 20 -cap_margin 20

# Setup is repaired to a 20 ps margin, which the clock tree and routing take
# back and which ideal clocks and placement parasitics do not show.
repair_timing -setup -setup_margin 20

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source flow/checks.tcl
write_db $::env(STAGE_OUTPUT)
