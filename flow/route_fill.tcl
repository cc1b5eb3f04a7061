read_db $::env(STAGE_INPUT)
source flow/fill.tcl
report_design_area
write_db $::env(STAGE_OUTPUT)
