source flow/corners.tcl

read_db $::env(STAGE_INPUT)
source $platform/setRC.tcl

# The extracted parasitics are read before the constraints, as sign-off reads
# them, because the port budgets take the clock arrival that the tree has when
# the constraints are read. Read the other way round, drt-5's worst setup
# slack read -8.3 ps here against sign-off's -37.4 ps.
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/case_points.tcl
set_propagated_clock [all_clocks]

proc report_stage {title} {
    puts "eco: $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}
report_stage "routed"

# OpenSTA's fanout count crashes on the routed database (CheckFanouts).
# Neither Liberty nor the SDC limits fanout, so only slew and capacitance
# are counted.
proc electrical_misses {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# drivers of the nets that miss a limit, from a report of the misses
proc electrical_drivers {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set stream [open $report]
    set drivers {}
    foreach line [split [read $stream] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || $pin eq ""} { error "eco: no pin [lindex $line 0] in $report" }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set drivers [$driver getInst] 1 }
    }
    close $stream
    dict keys $drivers
}

# threshold voltage swaps
# The three threshold voltages of a cell share every pin and routing
# obstruction shape and differ only in their implant layers. A swap
# therefore moves no wire and keeps the extracted parasitics, so
# the routed database is repaired by swaps first and rerouted only for what
# they leave.
source flow/eco_swap.tcl
report_stage "after threshold voltage swaps"

# port registers late on their clock, and cells on hot rail ends
source flow/eco_skew.tcl
set ir_moves {}
set stream [open $::env(STAGE_MOVES)]
foreach line [split [string trim [read $stream]] \n] {
    if {$line ne ""} { dict set ir_moves [lindex $line 0] [lrange $line 1 2] }
}
close $stream
puts "eco: [expr {[llength $skew_moves] / 2}] port registers to move up the clock tree, [dict size $ir_moves] cells to move off hot rail ends"

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [electrical_misses]
puts "eco: $electrical slew and capacitance violations"
if {$setup >= 0 && $hold >= 0 && !$electrical && ![llength $skew_moves] && ![dict size $ir_moves]} {
    puts "eco: nothing left to repair by rerouting"
    write_db $::env(STAGE_OUTPUT)
    exit
}

# A repair that needs new wires runs only when ECO_REROUTE is 1, and
# otherwise what the swaps left is reported.
if {!$::env(ECO_REROUTE)} {
    report_check_types -max_slew -max_capacitance -violators > $flow_dir/reports/eco_left.rpt
    report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/reports/eco_left.rpt
    puts "eco: left for rerouting, see $flow_dir/reports/eco_left.rpt"
    write_db $::env(STAGE_OUTPUT)
    exit
}

# pins of every net before the repair
# A resized cell's pins change shape, so its master is part of each key.
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[join [$inst getLocation] ,]
    }
    lsort $pins
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set before([$net getName]) [net_pins $net]
}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}

# repair
# Fill is taken out so that new and resized cells find room, and put back
# after the reroute.
remove_fillers
global_route -start_incremental
set cells_before [llength [$block getInsts]]
move_port_registers
dict for {name place} $ir_moves {
    set inst [$block findInst $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}
# The repairs run only for a miss. The hold repair works to a margin of
# 10 ps, and on r13-2, with hold met at +2.1 ps, it buffered 16 endpoints
# inside that margin, which left a pin of a neighbouring register without
# access (DRT-1231) in the detailed route.
if {$electrical} { source flow/eco_electrical.tcl }
if {$setup < 0} { repair_timing -setup -repair_tns 100 }
if {$hold < 0} { repair_timing -hold -hold_margin 10 }

# Cells that the repair left as they were are locked while the new, resized
# and moved ones are legalized, so that no routed net moves without cause.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} continue
    if {[dict exists $ir_moves $name]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# The changed nets are counted, and every net loses its wires and is routed
# again from the global route's guides. With the other nets' wires kept,
# r13-2 and r13-3 stopped at the end of the detailed route's first iteration
# on DRT-1231, at a register pin that the ECO had not touched, whose access
# point the database holds.
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_pins $net]} { incr changed }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: $changed nets changed, every net routed again"
global_route -end_incremental

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} { error "the design has unrouted nets after the ECO" }

source flow/fill.tcl
write_db $::env(STAGE_OUTPUT)
