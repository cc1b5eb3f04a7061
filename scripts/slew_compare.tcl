source flow/load.tcl
read_db $::env(STAGE_INPUT)

# parasitics of the stage, as the flow's repair at that stage saw them
set parasitics $::env(PARASITICS)
if {$parasitics ne "placement"} { set ::clock_tree_built 1 }
read_sdc constraints/func.sdc
source $platform/setRC.tcl
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
switch -glob -- $parasitics {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    *.spef { read_spef $parasitics }
    default { error "unknown parasitics $parasitics" }
}

# the worst input pins of the stage, written to PINS, when WORST asks for them
if {[info exists ::env(WORST)]} {
    set slews {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 200} { lappend slews [list [get_full_name $pin] $slew] }
    }
    set stream [open $::env(PINS) w]
    foreach entry [lrange [lsort -real -decreasing -index 1 $slews] 0 [expr {$::env(WORST) - 1}]] {
        puts $stream [lindex $entry 0]
    }
    close $stream
}

# slew at each listed pin, the worse of rise and fall
set stream [open $::env(PINS)]
foreach name [split [string trim [read $stream]] \n] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts [format "slew %-60s missing" $name]
        continue
    }
    puts [format "slew %-60s %7.1f" $name [get_property $pin slew_max]]
}
close $stream
