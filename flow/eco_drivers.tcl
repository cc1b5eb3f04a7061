source flow/corners.tcl

read_db $::env(STAGE_INPUT)
source $platform/setRC.tcl

# parasitics before constraints, as in the routed database's ECO
read_spef -corner slow $::env(STAGE_SPEF)
read_spef -corner fast $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/case_points.tcl
set_propagated_clock [all_clocks]

proc report_stage {title} {
    puts "eco_drivers: $title"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    puts "eco_drivers: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
report_stage "after the ECO's route"

# nets with a slew or capacitance miss
set block [ord::get_db_block]
set report $flow_dir/reports/eco_drivers_misses.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set stream [open $report]
set nets {}
foreach line [split [read $stream] \n] {
    if {![string match *VIOLATED* $line]} continue
    set iterm [sta::sta_to_db_pin [sta::find_pin [lindex $line 0]]]
    if {$iterm eq "NULL" || $iterm eq ""} { error "eco_drivers: no pin [lindex $line 0] in $report" }
    dict set nets [[$iterm getNet] getName] 1
}
close $stream
if {![dict size $nets]} {
    puts "eco_drivers: nothing to repair"
    write_db $::env(STAGE_OUTPUT)
    exit
}

# A miss left by the ECO's route is a long wire, not a weak driver. On r13-4
# the buffer place3660 drove 90 loads from one end of their cluster, through
# 3.4 kOhm of wire to the farthest, so the driver moves to the median of its
# loads, which roughly halves both that resistance and the capacitance
# behind it.
global_route -start_incremental
remove_fillers
set moved {}
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco_drivers: net $name has no driving cell" }
    set inst [$driver getInst]
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} { error "eco_drivers: driver [$inst getName] of $name cannot move" }

    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle [expr {[llength $xs] / 2}]
    set x [lindex [lsort -integer $xs] $middle]
    set y [lindex [lsort -integer $ys] $middle]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set moved $inst 1
    puts "eco_drivers: [$inst getName] ([$master getName]) of $name with [llength $xs] loads moves to ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
}

# Every other cell is locked while the moved drivers are legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $moved $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net loses its wires and is routed again from the guides. With the
# other nets' wires kept, the detailed route stopped on r13-4's database at
# the end of its first iteration on DRT-1231, at the same register pin as in
# the ECO's own reroute.
set changed {}
foreach inst [dict keys $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed $net 1 }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_drivers: [dict size $moved] drivers moved, [dict size $changed] nets changed, every net routed again"
global_route -end_incremental

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $flow_dir/reports/eco_drivers_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed]} { error "the design has unrouted nets after the driver moves" }
check_antennas -report_file $flow_dir/reports/eco_drivers_antennas.rpt

source flow/fill.tcl
write_db $::env(STAGE_OUTPUT)

# The repaired nets are extracted again for the report only. The extraction
# rewrites the routed wires of the database in memory, and a database written
# after it lost the detailed route's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $flow_dir/eco_drivers.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_stage "after the driver moves"
