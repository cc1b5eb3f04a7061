source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/flow.sdc

source flow/case_points.tcl

# CI's placement for its structural checks, without the timing-driven mode of
# flow/global_place.tcl, which stays the release flow's placement.
global_placement -density $::env(PLACE_DENSITY)
detailed_placement
global_connect

source flow/checks.tcl
write_db $::env(STAGE_OUTPUT)
