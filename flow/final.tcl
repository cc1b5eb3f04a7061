set flow_dir $::env(FLOW_DIR)
read_db $::env(STAGE_INPUT)
global_connect

# The database and the DEF are written before extraction, which adds
# parasitic objects to the block.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# netlist without tap, fill and decap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] \
                || [string match {DECAP*} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v

# parasitics
# The kit's extraction rules have one corner, which both timing corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
