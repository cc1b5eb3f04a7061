source flow/load.tcl

# Electrical repair has to see every net switch. The BIST multiplexer selects
# are constant in func mode and scan_en is held in every mode, so the tap
# constraints are read and scan_en is freed.
load_design $::env(STAGE_INPUT) constraints/tap.sdc
unset_case_analysis [get_ports scan_en]

# port buffers
# They follow scan stitching, which gives the scan ports their loads.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source flow/checks.tcl
write_db $::env(STAGE_OUTPUT)
