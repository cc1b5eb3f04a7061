source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/flow.sdc

source flow/case_points.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)
detailed_placement
global_connect

source flow/checks.tcl
write_db $::env(STAGE_OUTPUT)
