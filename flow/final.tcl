set flow_dir $::env(FLOW_DIR)
read_db $::env(STAGE_INPUT)
global_connect

write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def

# netlist without the cells that have no signal pin: taps, fill and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {!$signal_pins} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v
