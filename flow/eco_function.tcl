source flow/corners.tcl

read_db $::env(STAGE_INPUT)
source $platform/setRC.tcl

# parasitics before constraints, as in the routed database's own ECO
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/case_points.tcl
set_propagated_clock [all_clocks]

proc report_stage {title} {
    puts "eco_function: $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}
report_stage "release 1.0"

# registers, cells and changed inputs from scripts/eco_cones.py
source $::env(ECO_CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
}

remove_fillers
global_route -start_incremental

# new nets, one for each net of the changed netlist that a new cell drives
set new_nets {}
proc new_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block eco_net_[dict size $new_nets]]
    }
    dict get $new_nets $name
}

set new_cells {}
proc new_cell {master_name name} {
    global db block new_cells
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco_function: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    return $inst
}

# An input port that release 1.0 leaves unread gets the port buffer that the
# others have, so that the port drives one buffer.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "eco_function: no port $name" }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {[llength $loads] == 0} {
        set buffer [new_cell BUFx2_ASAP7_75t_R eco_input_[regsub -all {\W} $name _]]
        [$buffer findITerm A] connect $net
        set output [odb::dbNet_create $block eco_input_net_[regsub -all {\W} $name _]]
        [$buffer findITerm Y] connect $output
        return $output
    }
    return $net
}

proc resolve {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new { return [new_net $name] }
        port { return [port_net $name] }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "eco_function: release 1.0 has no cell $name" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco_function: $name/$pin is unconnected" }
            return $net
        }
        constant {
            set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [new_cell $master eco_tie_[llength $::new_cells]]
            set net [odb::dbNet_create $block eco_tie_net_[llength $::new_cells]]
            [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
            return $net
        }
    }
    error "eco_function: unknown reference $reference"
}

# cells of the change
set count 0
foreach entry $eco_cells {
    lassign $entry name master inputs outputs
    set inst [new_cell $master eco_cell_$count]
    incr count
    foreach {pin net} $outputs { [$inst findITerm $pin] connect [new_net $net] }
    set pending_inputs($inst) $inputs
}

# new registers as scan flops, each clocked from the nearest register of its
# own clock branch in release 1.0 and stitched in after it
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master siblings inputs outputs
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        error "eco_function: no scan flop for $master"
    }
    set inst [new_cell SDFHx${drive}_ASAP7_75t_$flavour $name]
    foreach {pin net} $outputs { [$inst findITerm $pin] connect [new_net $net] }
    set pending_inputs($inst) $inputs
    lappend new_registers [list $inst $siblings]
}
foreach inst [array names pending_inputs] {
    foreach {pin reference} $pending_inputs($inst) {
        [$inst findITerm $pin] connect [resolve $reference]
    }
}

# changed inputs
# The new cone drives the net at the end of the chain of buffers that feeds
# the input, so that hold and port buffers of release 1.0 stay in place. The
# old driver is disconnected and swept below.
set swept {}
foreach entry $eco_endpoints {
    lassign $entry target reference
    lassign $target kind name pin
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
        set load "port"
    } else {
        set load [[$block findInst $name] findITerm $pin]
        set net [$load getNet]
    }
    set shared 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "eco_function: nothing drives [$net getName]" }
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        set driver_inst [$driver getInst]
        if {$loads != 1 || ![string match BUF* [[$driver_inst getMaster] getName]]} break
        set load [$driver_inst findITerm A]
        set net [$load getNet]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            set shared 1
            break
        }
    }
    set cone [resolve $reference]
    set cone_driver [$cone getFirstOutput]
    if {!$shared && $loads == 1 && $cone_driver ne "NULL" && [lsearch $new_cells [$cone_driver getInst]] >= 0} {
        $driver disconnect
        lappend swept $driver_inst
        foreach iterm [$cone getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        odb::dbNet_destroy $cone
    } else {
        $load disconnect
        $load connect $cone
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend swept [$driver getInst] }
    }
}

# sweep
# Cells of release 1.0 that drive nothing any more are removed, with the
# cones behind them.
set removed {}
while {[llength $swept]} {
    set inst [lindex $swept 0]
    set swept [lrange $swept 1 end]
    if {[lsearch -exact $removed [$inst getName]] >= 0} continue
    if {[regexp {^(DFF|ASYNC|SDF|ICG|DLL|DHL|fake)} [[$inst getMaster] getName]]} continue
    set used 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set used 1 }
        } else {
            lappend inputs $net
        }
    }
    if {$used} continue
    lappend removed [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { lappend swept [$driver getInst] }
    }
}
puts "eco_function: removed [llength $removed] cells: [join $removed { }]"

# placement
# Each new cell starts at the mean of the placed cells that it connects to,
# over signal nets of fewer than 20 pins. Cells joined only to other new
# cells take their mean on a later pass.
proc neighbour_mean {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] >= 20} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lassign [$neighbour getLocation] nx ny
            incr x $nx
            incr y $ny
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$x / $count}] [expr {$y / $count}]
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        if {[$inst isPlaced]} continue
        set location [neighbour_mean $inst]
        if {$location eq "" && $pass < 3} continue
        if {$location eq ""} { error "eco_function: [$inst getName] has no placed neighbour" }
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
}

# clock and scan
# A new register takes the clock net of the nearest register on its branch,
# moves next to it and follows it in its scan chain, so that the clock net
# gains no long stub, no chain changes clock or gated branch and no lockup
# latch is needed.
set chain_rows {}
set stream [open $::env(SCAN_CHAINS_INPUT)]
gets $stream chain_header
while {[gets $stream line] >= 0} { lappend chain_rows [split $line \t] }
close $stream

foreach entry $new_registers {
    lassign $entry inst siblings
    lassign [$inst getLocation] x y
    set rows {}
    set row 0
    foreach chain_row $chain_rows {
        dict set rows [lindex $chain_row 3] $row
        incr row
    }
    set best ""
    set best_distance 0
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} { error "eco_function: release 1.0 has no register $name" }
        if {![dict exists $rows $name]} continue
        set row [dict get $rows $name]
        if {$row + 1 >= [llength $chain_rows]} continue
        if {[lindex $chain_rows $row 0] ne [lindex $chain_rows [expr {$row + 1}] 0]} continue
        lassign [$sibling getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $sibling
            set best_distance $distance
            set best_row $row
        }
    }
    if {$best eq ""} { error "eco_function: no register to follow for [$inst getName]" }

    $inst setLocation {*}[$best getLocation]
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set next_row [lindex $chain_rows [expr {$best_row + 1}]]
    set next [$block findInst [lindex $next_row 3]]
    set next_input [$next findITerm [expr {[lindex $next_row 2] eq "latch" ? "D" : "SI"}]]
    [$inst findITerm SI] connect [$next_input getNet]
    $next_input disconnect
    $next_input connect [[$inst findITerm QN] getNet]

    set sibling_row [lindex $chain_rows $best_row]
    set chain_rows [linsert $chain_rows [expr {$best_row + 1}] \
        [list [lindex $sibling_row 0] 0 flop [$inst getName] [lindex $sibling_row 4] [lindex $sibling_row 5]]]
    puts "eco_function: [$inst getName] follows [$best getName] in chain [lindex $sibling_row 0],\
        [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

set stream [open $::env(SCAN_CHAINS_OUTPUT) w]
puts $stream $chain_header
set position 0
set chain ""
foreach row $chain_rows {
    if {[lindex $row 0] ne $chain} {
        set chain [lindex $row 0]
        set position 0
    }
    puts $stream [join [lreplace $row 1 1 $position] \t]
    incr position
}
close $stream

global_connect

# Cells of release 1.0 are locked while the new ones are legalized, so that
# only new cells move.
proc legalize {} {
    global block new_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize
report_stage "after the change"

# repair
# Setup and hold are repaired with the margins of release 1.0's own ECO, and
# the cells that repair adds or resizes are legalized as the new ones were.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
        if {[lsearch -exact $new_cells $inst] < 0} { lappend new_cells $inst }
    }
}
legalize
report_stage "after repair"

# Every net whose pins changed or moved loses its wires and is routed again.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
    if {[info exists pins_before($name)] && $pins_before($name) eq $pins} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr changed
}
puts "eco_function: [llength $new_cells] cells added or resized, $changed nets to route"
global_route -end_incremental

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/reports/eco_function_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} { error "the design has unrouted nets after the ECO" }
check_antennas -report_file $flow_dir/reports/eco_function_antennas.rpt

source flow/fill.tcl
write_db $::env(STAGE_OUTPUT)
