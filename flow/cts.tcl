source flow/corners.tcl

# Placement's constraint file times every test mode's paths at once.
set sdc constraints/flow.sdc
read_db $::env(STAGE_INPUT)
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

source flow/case_points.tcl

# macro clock pins off the net
# The tree builder would give the twelve macros a tree of their own, balanced
# apart from the registers. Their clock pins are taken off the clock nets here
# and hung on the register tree once it stands.
set block [ord::get_db_block]
set clock_nets [lmap port {clk reg_clk tck} { [$block findBTerm $port] getNet }]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ni $clock_nets} continue
        lappend macro_clock_pins $iterm $net
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off the clock nets"

# tree
# The platform's clock wire is 51 ohm/um. The tree is routed on M5 and above,
# so it is estimated on M5, which has 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -repair_clock_nets
report_cts

set units [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# One buffer ahead of the given sinks of a clock net, which move to its output.
proc buffer_ahead {sinks net name x y} {
    set buffer [odb::dbInst_create $::block $::leaf_master clkbuf_$name]
    set output [odb::dbNet_create $::block clknet_$name]
    $output setSigType CLOCK
    foreach sink $sinks {
        $sink disconnect
        $sink connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# long leaf nets
# The tree builder gives each gated branch an H-tree without leaf buffers,
# whose leaf nets reach registers up to 120 um apart, and drt-4 read up to
# 288 ps of slew at their clock pins at TT. Each leaf net whose registers
# spread over more than 20 um (half perimeter) is split by halving its
# registers along the longer side until every part fits, and every part gets
# a buffer of its own beside it, driven by the leaf buffer. A leaf net whose
# registers fit gets one such buffer too when the net with its leaf buffer
# spans more than twice that, since the tree builder leaves some leaf
# buffers 60 um from their registers. A leaf buffer with more than four parts
# drives up to four group buffers instead, each at the centre of its parts,
# so that all parts of a net stay one level apart from the leaf buffer and no
# wire runs to every part. drt-5 hung the parts on the leaf buffer's input
# net and read 481 ps of slew there, with one net feeding 18 buffers across
# an entry of the pass queue.
set leaf_span [expr {20 * $units}]

proc span {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_sinks {points} {
    lassign [span $points] width height
    if {$width + $height <= $::leaf_span || [llength $points] < 2} { return [list $points] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]
}

proc centroid {points} {
    set count [llength $points]
    list [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}] \
        [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count}]
}

proc halves {points} {
    lassign [span $points] width height
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

set leaf_buffers 0
set group_buffers 0
set split_nets 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set points {}
    set sinks_only 1
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
            set sinks_only 0
            break
        }
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm $x $y]
    }
    if {!$sinks_only || ![llength $points]} continue
    set parts [split_sinks $points]
    lassign [[$inst findITerm Y] getAvgXY] ok driver_x driver_y
    lassign [span [concat $points [list [list {} $driver_x $driver_y]]]] width height
    if {[llength $parts] < 2 && $width + $height <= 2 * $leaf_span} continue
    incr split_nets
    set name [string map {clkbuf_ ""} [$inst getName]]

    # parts as points at their centres, grouped by halving twice
    set part_points {}
    foreach part $parts { lappend part_points [list $part {*}[centroid $part]] }
    if {[llength $part_points] <= 4} {
        set groups [list $part_points]
    } else {
        set groups {}
        foreach half [halves $part_points] { lappend groups {*}[halves $half] }
    }

    set index 0
    set group_index 0
    foreach group $groups {
        set driver $output
        if {[llength $groups] > 1} {
            set group_net clknet_${name}_group_[incr group_index]
            lassign [centroid $group] x y
            buffer_ahead {} $output [string range $group_net 7 end] $x $y
            set driver [$block findNet $group_net]
            incr group_buffers
        }
        foreach part_point $group {
            set part [lindex $part_point 0]
            lassign [centroid $part] x y
            buffer_ahead [lmap point $part { lindex $point 0 }] $driver ${name}_part_[incr index] $x $y
            incr leaf_buffers
        }
    }
}
puts "cts: $split_nets long leaf nets split, $leaf_buffers part buffers and $group_buffers group buffers added"

# macro clock pins onto the register tree
# Each macro gets a leaf buffer of its own beside its clock pin. The buffer is
# driven from the ungated tree net, among those driven within 40 um of the pin,
# whose arrival plus the leaf's delay comes nearest the mean register latency
# at the slow corner. An early macro is delayed below, a late one cannot be,
# so lateness weighs ten times as much. Nets behind a clock gate are skipped,
# since the macros run ungated. A macro's clock pin loads its leaf buffer
# more than a register does, about 15 ps more at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set radius [expr {40 * $units}]

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc arrival {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# {driver x y arrival} for every buffered net of an ungated tree, and the
# delay of the buffer on its most common register leaf
proc tree_drivers {root} {
    set drivers {}
    set leaf_delays {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net ne $root} {
            set driver [[$net getFirstOutput] getInst]
            lappend drivers [list $driver {*}[center $driver] [arrival $driver Y]]
        }
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set master [[$sink getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set output [[[$sink getInst] findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            } elseif {![string match ICG* [$master getName]] && ![$master isBlock] && $net ne $root} {
                lappend leaf_delays [expr {[arrival $driver Y] - [arrival $driver A]}]
            }
        }
    }
    set leaf_delays [lsort -real $leaf_delays]
    list $drivers [lindex $leaf_delays [expr {[llength $leaf_delays] / 2}]]
}

set macro_load_delay 15.0
set macro_buffers {}
set macro_targets {}
foreach {iterm root} $macro_clock_pins {
    set inst [$iterm getInst]
    if {![dict exists $macro_buffers $inst]} {
        set clock [$root getName]
        if {![info exists drivers($clock)]} {
            lassign [tree_drivers $root] drivers($clock) leaf_delay($clock)
            set target($clock) [mean_clock_arrival $clock slow]
        }

        lassign [center $iterm] x y
        set best {}
        foreach candidate $drivers($clock) {
            lassign $candidate driver driver_x driver_y time
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            set late [expr {$time + $leaf_delay($clock) + $macro_load_delay - $target($clock)}]
            set error [expr {$late > 0 ? 10 * $late : -$late}]
            if {$distance > $radius} { set error [expr {$error + 1e6 + $distance}] }
            if {$best eq "" || $error < [lindex $best 1]} { set best [list $driver $error $distance $time] }
        }
        if {$best eq ""} { error "no ungated tree net of $clock for [$inst getName]" }
        lassign $best driver error distance time

        set name [string map {\\ "" [ _ ] _ . _} [$inst getName]]
        set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$name]
        set net [odb::dbNet_create $block clknet_macro_$name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict set macro_buffers $inst $net
        dict set macro_targets $inst $target($clock)
        puts [format "cts: %s clocked from %s, %.1f um away, arrival %.1f + %.1f + %.1f against a register mean of %.1f" \
            [$inst getName] [[[$driver findITerm Y] getNet] getName] [expr {double($distance) / $units}] \
            $time $leaf_delay($clock) $macro_load_delay $target($clock)]
    }
    $iterm connect [dict get $macro_buffers $inst]
}

# late macros
# A macro whose nearest ungated nets all arrive early gets buffers ahead of
# its leaf buffer, one a round, until its clock pin comes within 15 ps of the
# register mean at the slow corner.
estimate_parasitics -placement
for {set round 0} {$round < 6} {incr round} {
    set added 0
    dict for {inst net} $macro_buffers {
        set leaf [[$net getFirstOutput] getInst]
        set early [expr {[dict get $macro_targets $inst] - [arrival $leaf Y]}]
        if {$early < 15} continue
        set input [$leaf findITerm A]
        lassign [center $leaf] x y
        buffer_ahead [list $input] [$input getNet] [string map {clkbuf_ ""} [$leaf getName]]_delay_$round $x [expr {$y + $units}]
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
dict for {inst net} $macro_buffers {
    set leaf [[$net getFirstOutput] getInst]
    puts [format "cts: %s clock pin at %.1f against a register mean of %.1f" [$inst getName] [arrival $leaf Y] \
        [dict get $macro_targets $inst]]
}

# register clock against the core clock
# In shift mode clk and reg_clk are one tester clock on two pins, and the
# register port's crossings into the core are hold paths between them. The
# register clock's small tree is therefore delayed at its root, one buffer at
# a time, until its mean latency meets the core clock's at the slow corner.
set port_net [[$block findBTerm reg_clk] getNet]
lassign [center [lindex [[$block findBTerm reg_clk] getBPins] 0]] port_x port_y
set step 30.0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]}]
set delay_buffers 0
while {$gap > $step / 2 && $delay_buffers < 20} {
    buffer_ahead [$port_net getITerms] $port_net reg_clk_delay_$delay_buffers $port_x [expr {$port_y - 2 * $units}]
    incr delay_buffers
    estimate_parasitics -placement

    set last $gap
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival reg_clk slow]}]
    set step [expr {max(5.0, $last - $gap)}]
}
puts [format "cts: %d buffers ahead of the reg_clk tree, mean latency %.1f below clk's" $delay_buffers $gap]

detailed_placement
estimate_parasitics -placement

# port budgets from the built tree
# Reading the constraints again with the tree built moves every port budget
# onto the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_stage {title} {
    puts "cts: $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
}
report_stage "tree built, before repair"

# setup and hold repair at both corners
# Hold is repaired to a margin because routing and sign-off's extraction
# move short paths by several picoseconds.
set hold_margin 15
set cells_before [llength [$block getInsts]]
repair_timing -setup -repair_tns 100
set cells_after_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "cts: [expr {[llength [$block getInsts]] - $cells_after_setup}] cells added by hold repair,\
    [expr {$cells_after_setup - $cells_before}] by setup repair"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage "after repair"
report_design_area

source flow/checks.tcl
write_db $::env(STAGE_OUTPUT)
