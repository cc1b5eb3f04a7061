source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/func.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M8 and M9 straps are 1.5 um wide on a 4 um pitch for each rail, VDD centred
# on x (or y) = 4k and VSS on 2 + 4k from the die origin, so that every 16 um
# bump pad covers four straps of each rail in both directions. pdngen counts
# the offset from the core, so 6 um less the core margin starts the pattern
# with VSS on 6 um and VDD on 8 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set pitch 5.4
set m5_width 0.12
set m5_spacing 0.072
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch -offset $m5_offset
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $pitch -offset 1.3
set top_offset [expr {6.0 - $::env(CORE_MARGIN)}]
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 0.5 -pitch 4 -offset $top_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 0.5 -pitch 4 -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 break the V6 spacing rule, and those
# between M8 and M9 the GDS wire check, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# added straps
# Rows and M5 straps that end at a macro are fed from one side only, so short
# straps are added there. Each is laid out in database units against the
# regular pattern, which starts with VSS at the offset from the core.
set macro_masters {fakeram_256x64 fakeregfile_32x46}
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid_pitch [expr {round($pitch * $units)}]

proc regular_straps {first width spacing low high} {
    set straps {}
    for {set k [expr {($low - $first) / $::grid_pitch - 1}]} {$first + $k * $::grid_pitch < $high} {incr k} {
        set lower [expr {$first + $k * $::grid_pitch}]
        lappend straps [list VSS $lower [expr {$lower + $width}]]
        set lower [expr {$lower + $width + $spacing}]
        lappend straps [list VDD $lower [expr {$lower + $width}]]
    }
    return $straps
}

# Straps are centred on routing tracks and step away from the outer
# coordinate past every regular strap they come near, because pdngen silently
# drops a strap of one command within twice the spacing of another's.
proc place_straps {nets outer inward width spacing regular tracks} {
    lassign $tracks origin count step
    while 1 {
        set centre [expr {($outer + $inward * $width / 2 - $origin) / double($step)}]
        set centre [expr {$origin + $step * int($inward < 0 ? floor($centre) : ceil($centre))}]
        set placed {}
        foreach net $nets {
            lappend placed [list $net [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]]
            set centre [expr {$centre + $inward * ($width + $spacing)}]
        }
        set clash {}
        foreach strap $placed {
            foreach other $regular {
                if {[lindex $strap 1] <= [lindex $other 2] + 2 * $spacing && [lindex $other 1] <= [lindex $strap 2] + 2 * $spacing} {
                    set clash $other
                }
            }
        }
        if {$clash eq {}} { return [lsort -integer -index 1 $placed] }
        set outer [expr {$inward < 0 ? [lindex $clash 1] - 2 * $spacing - 1 : [lindex $clash 2] + 2 * $spacing + 1}]
    }
}

# row-end straps
# A row that ends at a macro's halo has its followpins fed from one side,
# and the last regular M5 strap of a rail can stand up to a pitch short of
# the rail's end. Where it stands more than half a pitch short, the rail end
# is worse than the middle of a regular span, and a strap of that rail is
# added over the last sites of the rows beside that side of the macro.
set m5 [$tech findLayer M5]
set width [expr {round($m5_width * $units)}]
set spacing [expr {round($m5_spacing * $units)}]
set first [expr {[$core xMin] + round($m5_offset * $units) - $width / 2}]
set tracks [[$block findTrackGrid $m5] getGridPatternX 0]
set row_end_straps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$inst getBBox]
    foreach side {left right} {
        set edge [expr {$side eq "left" ? [$box xMin] : [$box xMax]}]
        set inward [expr {$side eq "left" ? -1 : 1}]
        set low {}
        set high {}
        set end {}
        foreach row [$block getRows] {
            set area [$row getBBox]
            if {[$area yMax] <= [$box yMin] - $halo || [$area yMin] >= [$box yMax] + $halo} continue
            set x [expr {$side eq "left" ? [$area xMax] : [$area xMin]}]
            if {abs($edge - $x) > $halo + $row_height || $x <= [$core xMin] || $x >= [$core xMax]} continue
            set low [expr {$low eq "" ? [$area yMin] : min($low, [$area yMin])}]
            set high [expr {$high eq "" ? [$area yMax] : max($high, [$area yMax])}]
            set end [expr {$end eq "" ? $x : ($inward < 0 ? min($end, $x) : max($end, $x))}]
        }
        if {$end eq ""} continue

        set regular [regular_straps $first $width $spacing [expr {$end - 2 * $grid_pitch}] [expr {$end + 2 * $grid_pitch}]]
        set needed {}
        foreach net {VSS VDD} {
            set distance {}
            foreach strap $regular {
                lassign $strap name left right
                if {$name ne $net || ($inward < 0 ? $left >= $end : $right <= $end)} continue
                set gap [expr {max(0, $inward * (($left + $right) / 2 - $end))}]
                if {$distance eq "" || $gap < $distance} { set distance $gap }
            }
            if {$distance eq "" || $distance > $grid_pitch / 2} { lappend needed $net }
        }
        if {$needed eq {}} continue
        set straps [place_straps $needed $end $inward $width $spacing $regular $tracks]
        lappend row_end_straps [list $straps [list [list $low $high]] [$inst getName] $side]
    }
}

# pdngen makes the straps beside one macro side as a pair of one command,
# full height, and they are cut back to the rows once it has run.
foreach group $row_end_straps {
    lassign $group straps
    set nets [lmap strap $straps { lindex $strap 0 }]
    add_pdn_stripe -grid core -layer M5 -nets $nets -starts_with [expr {[lindex $nets 0] eq "VDD" ? "POWER" : "GROUND"}] \
        -width $m5_width -spacing $m5_spacing -pitch $pitch -number_of_straps 1 \
        -offset [expr {([lindex $straps 0 1] + $width / 2 - [$core xMin]) / double($units)}]
}

# macro-edge straps
# The M5 core straps stop one spacing short of a macro. A regular M6 strap
# that reaches closer to a macro's bottom or top edge gets no via there and
# pdngen trims it away, which leaves the M5 straps of its rail under the macro
# as long tips fed from one end. A strap of that rail is put back beyond the
# other rail's strap and kept only along the macro.
set m6 [$tech findLayer M6]
set width [expr {round($m6_width * $units)}]
set spacing [expr {round($m6_spacing * $units)}]
set clearance [expr {round($m5_spacing * $units)}]
set first [expr {[$core yMin] + round($m6_offset * $units) - $width / 2}]
set tracks [[$block findTrackGrid $m6] getGridPatternY 0]
set edge_straps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set box [$inst getBBox]
    foreach side {bottom top} {
        set edge [expr {$side eq "bottom" ? [$box yMin] : [$box yMax]}]
        set inward [expr {$side eq "bottom" ? -1 : 1}]
        set zone [lsort -integer [list $edge [expr {$edge + $inward * $clearance}]]]
        set regular [regular_straps $first $width $spacing [expr {$edge - $grid_pitch}] [expr {$edge + $grid_pitch}]]
        set lost {}
        foreach strap $regular {
            lassign $strap net lower upper
            if {$lower < [lindex $zone 1] && $upper > [lindex $zone 0]} { lappend lost $net }
        }
        if {$lost eq {}} continue
        set straps [place_straps $lost [expr {$edge + $inward * ($clearance + 1)}] $inward $width $spacing $regular $tracks]
        set span [list [$box xMin] [$box xMax]]
        if {[dict exists $edge_straps $straps]} {
            dict lappend edge_straps $straps $span
        } else {
            dict set edge_straps $straps [list $span]
        }
    }
}

# Spans of macros closer than a pitch, such as the abutting banks of a pair,
# join so that no strap ends near another.
foreach {straps spans} $edge_straps {
    set joined {}
    foreach span [lsort -integer -index 0 $spans] {
        if {$joined ne {} && [lindex $span 0] - [lindex $joined end 1] < $grid_pitch} {
            lset joined end 1 [expr {max([lindex $joined end 1], [lindex $span 1])}]
        } else {
            lappend joined $span
        }
    }
    dict set edge_straps $straps $joined
    set nets [lmap strap $straps { lindex $strap 0 }]
    add_pdn_stripe -grid core -layer M6 -nets $nets -starts_with [expr {[lindex $nets 0] eq "VDD" ? "POWER" : "GROUND"}] \
        -width $m6_width -spacing $m6_spacing -pitch $pitch -number_of_straps 1 \
        -offset [expr {([lindex $straps 0 1] + $width / 2 - [$core yMin]) / double($units)}]
}

# macro grid
# M5 and M6 straps over every macro tie its M4 supply stripes to the grid
# above. The core straps run up to the macro's edge: with a halo they stop
# short of the last row's outer rail, which then feeds its whole row alone.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.864 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.54
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078

pdngen

# cut added straps
# A strap owns the vias and pads of its connections down to the given layer
# and up to the next. Those outside its spans go, each piece shrinks to the
# vias that stay, and a crossing strap that pdngen stretched out to a removed
# part goes back to its last via.
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return [[$via getBottomLayer] getRoutingLevel]
}

proc in_spans {position spans} {
    foreach span $spans {
        if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} { return 1 }
    }
    return 0
}

proc owned_shapes {net layer across lowest} {
    set level [$layer getRoutingLevel]
    set index [expr {[$layer getDirection] eq "VERTICAL" ? {0 2} : {1 3}}]
    set shapes {}
    foreach wire [[$::block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[lindex $corners [lindex $index 0]] < [lindex $across 0] || [lindex $corners [lindex $index 1]] > [lindex $across 1]} continue
            set bottom [expr {[$box isVia] ? [via_bottom $box] : [[$box getTechLayer] getRoutingLevel] - 1}]
            if {$bottom >= $lowest && $bottom <= $level} { lappend shapes [list $wire $box $corners] }
        }
    }
    return $shapes
}

proc cut_strap {net layer across spans lowest} {
    set level [$layer getRoutingLevel]
    lassign [expr {[$layer getDirection] eq "VERTICAL" ? {1 3 0 2} : {0 2 1 3}}] start end side other
    set pieces {}
    set extents {}
    foreach shape [owned_shapes $net $layer $across $lowest] {
        lassign $shape wire box corners
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] == $level} {
            lappend pieces [list $wire [$box getWireShapeType] [lindex $corners $start] [lindex $corners $end]]
            odb::dbSBox_destroy $box
            continue
        }
        set middle [expr {([lindex $corners $start] + [lindex $corners $end]) / 2}]
        if {![in_spans $middle $spans]} {
            odb::dbSBox_destroy $box
        } elseif {[$box isVia]} {
            lappend extents [list [lindex $corners $start] [lindex $corners $end]]
        }
    }
    foreach piece $pieces {
        lassign $piece wire shape from to
        foreach span $spans {
            set lower {}
            set upper {}
            foreach extent $extents {
                if {![in_spans [expr {([lindex $extent 0] + [lindex $extent 1]) / 2}] [list $span]]} continue
                set lower [expr {$lower eq "" ? [lindex $extent 0] : min($lower, [lindex $extent 0])}]
                set upper [expr {$upper eq "" ? [lindex $extent 1] : max($upper, [lindex $extent 1])}]
            }
            if {$lower eq "" || $upper <= $from || $lower >= $to} continue
            set corners [list 0 0 0 0]
            lset corners $start [expr {max($from, $lower)}]
            lset corners $end [expr {min($to, $upper)}]
            lset corners $side [lindex $across 0]
            lset corners $other [lindex $across 1]
            odb::dbSBox_create $wire $layer {*}$corners $shape
        }
    }

    foreach crossing [list [expr {$level - 1}] [expr {$level + 1}]] {
        set vias {}
        foreach wire [[$::block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [via_bottom $box] in [list [expr {$crossing - 1}] $crossing]} { lappend vias $box }
            }
        }
        foreach wire [[$::block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] != $crossing} continue
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[lindex $corners $side] != [lindex $across 0] && [lindex $corners $other] != [lindex $across 1]} continue
                if {[in_spans [expr {([lindex $corners $start] + [lindex $corners $end]) / 2}] $spans]} continue
                set lower {}
                set upper {}
                foreach via $vias {
                    set inner [list [$via xMin] [$via yMin] [$via xMax] [$via yMax]]
                    if {[lindex $inner 0] < [lindex $corners 0] || [lindex $inner 1] < [lindex $corners 1] ||
                        [lindex $inner 2] > [lindex $corners 2] || [lindex $inner 3] > [lindex $corners 3]} continue
                    set lower [expr {$lower eq "" ? [lindex $inner $side] : min($lower, [lindex $inner $side])}]
                    set upper [expr {$upper eq "" ? [lindex $inner $other] : max($upper, [lindex $inner $other])}]
                }
                if {[lindex $corners $side] == [lindex $across 0] && $lower ne ""} { lset corners $side $lower }
                if {[lindex $corners $other] == [lindex $across 1] && $upper ne ""} { lset corners $other $upper }
                set shape [$box getWireShapeType]
                set crossing_layer [$box getTechLayer]
                odb::dbSBox_destroy $box
                if {$lower eq ""} continue
                odb::dbSBox_create $wire $crossing_layer {*}$corners $shape
            }
        }
    }
}

set m2 [[$tech findLayer M2] getRoutingLevel]
foreach group $row_end_straps {
    lassign $group straps spans
    foreach strap $straps {
        cut_strap [lindex $strap 0] $m5 [lrange $strap 1 2] [lmap span $spans { list [expr {[lindex $span 0] - $row_height / 2}] [expr {[lindex $span 1] + $row_height / 2}] }] $m2
    }
}
foreach {straps spans} $edge_straps {
    foreach strap $straps {
        cut_strap [lindex $strap 0] $m6 [lrange $strap 1 2] $spans [$m5 getRoutingLevel]
    }
}

# check added straps
# Every row-end strap must stand over its rows with a via stack on each of
# its rail's followpins and vias up to M6, and every macro-edge strap must run
# along its macros with vias to M5 straps.
proc count_shapes {net layer across span lowest} {
    set along [expr {[$layer getDirection] eq "VERTICAL" ? {1 3} : {0 2}}]
    set counts [dict create pieces 0]
    foreach shape [owned_shapes $net $layer $across $lowest] {
        lassign $shape wire box corners
        set middle [expr {([lindex $corners [lindex $along 0]] + [lindex $corners [lindex $along 1]]) / 2}]
        if {![in_spans $middle [list $span]]} continue
        if {[$box isVia]} {
            dict incr counts [[$::tech findRoutingLayer [via_bottom $box]] getName]
        } elseif {[[$box getTechLayer] getRoutingLevel] == [$layer getRoutingLevel]} {
            dict incr counts pieces
        }
    }
    return $counts
}

foreach group $row_end_straps {
    lassign $group straps spans macro side
    lassign [lindex $spans 0] low high
    foreach strap $straps {
        lassign $strap net left right
        set rails 0
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y >= $low && $y <= $high && [$box xMin] <= $left && [$box xMax] >= $right} { incr rails }
            }
        }
        set counts [count_shapes $net $m5 [list $left $right] [list [expr {$low - $row_height / 2}] [expr {$high + $row_height / 2}]] $m2]
        set stacks [expr {[dict exists $counts M2] ? [dict get $counts M2] : 0}]
        set tops [expr {[dict exists $counts M5] ? [dict get $counts M5] : 0}]
        set name [format "row-end %s strap at x %.3f um, %s side of %s" $net [expr {$left / double($units)}] $side $macro]
        if {[dict get $counts pieces] != 1 || $rails == 0 || $stacks != $rails || $tops == 0} {
            error "$name has [dict get $counts pieces] pieces, $stacks via stacks on $rails rails and $tops vias to M6"
        }
        puts "$name: $stacks via stacks on $rails rails, $tops vias to M6"
    }
}
foreach {straps spans} $edge_straps {
    foreach strap $straps {
        lassign $strap net lower upper
        foreach span $spans {
            set counts [count_shapes $net $m6 [list $lower $upper] $span [$m5 getRoutingLevel]]
            set downs [expr {[dict exists $counts M5] ? [dict get $counts M5] : 0}]
            set ups [expr {[dict exists $counts M6] ? [dict get $counts M6] : 0}]
            set name [format "macro-edge %s strap at y %.3f um, x %.3f-%.3f um" $net [expr {$lower / double($units)}] \
                [expr {[lindex $span 0] / double($units)}] [expr {[lindex $span 1] / double($units)}]]
            if {[dict get $counts pieces] != 1 || $downs == 0} {
                error "$name has [dict get $counts pieces] pieces and $downs vias to M5"
            }
            puts "$name: $downs vias to M5, $ups vias to M7"
        }
    }
}

# bump pins
# Each point of the sign-off configuration's power sources lies on an M9 strap
# of its rail under a pad, and becomes a pin of the strap's width there.
set sources [exec python3 -c {
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
print(" ".join(f"{net} {layer} {x} {y}" for net, points in power.items() for layer, x, y in points))
} $::env(BUMP_FILE)]
set half [expr {round(0.8 * $units)}]
foreach {name layer x y} $sources {
    set net [$block findNet $name]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set under {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { set under $box }
        }
    }
    if {$under eq ""} { error "power source $name $layer ($x, $y) lies on no strap of $name" }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
        $port setSigType [$net getSigType]
        $port setIoType INOUT
        $port setSpecial
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {[$under xMin]}] [expr {$y - $half}] [expr {[$under xMax]}] [expr {$y + $half}]
    $pin setPlacementStatus FIRM
}

write_db $::env(STAGE_OUTPUT)
