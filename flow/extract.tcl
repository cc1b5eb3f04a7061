read_db $::env(STAGE_INPUT)

# The kit's extraction rules have one corner, which both timing corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUTPUT)
if {![file size $::env(SPEF_OUTPUT)]} { error "extraction wrote an empty $::env(SPEF_OUTPUT)" }
