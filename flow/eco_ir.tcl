source flow/ir_load.tcl

# cells to move off hot rail ends
# A row that ends at a macro keeps a stub of rail beyond its last via to the
# M5 straps, up to half a strap pitch long, and the grid is sized for an even
# load there. r13-1 placed three repair buffers and an OR gate, 57 uW, on one
# such stub and read 3.69% on VSS against 3%. Every cell on a rail node above
# nine tenths of the limit that draws more than ten times the mean logic
# cell moves one strap pitch towards the middle of its row, where the ECO
# legalizes it and routes its nets again. Clock buffers stay where the tree
# put them.
set threshold [expr {0.9 * $limit}]
set heavy [expr {10 * $logic_power / [llength [dict keys $instance_power]]}]
set pitch [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
set moves {}
foreach net {VDD VSS} {
    foreach node [rail_nodes $net $reports/eco_ir_$net.csv] {
        lassign $node name terminal layer x y percent
        if {$percent <= $threshold || ![dict exists $instance_power $name]} continue
        if {[dict get $instance_power $name] <= $heavy || [dict exists $moves $name]} continue

        set inst [$block findInst $name]
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
        lassign [$inst getLocation] left bottom
        set row {}
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {$left >= [$box xMin] && $left < [$box xMax] && $bottom == [$box yMin]} { set row $box }
        }
        if {$row eq {}} { error "eco: no row under $name" }
        set middle [expr {([$row xMin] + [$row xMax]) / 2}]
        set target [expr {$left < $middle ? $left + $pitch : $left - $pitch}]
        dict set moves $name [list $target $bottom]
        puts [format "eco: %s, %.1f uW, on %s at %.2f%%, moves from %.3f to %.3f um" $name \
            [expr {[dict get $instance_power $name] * 1e6}] $net $percent \
            [expr {$left / double([$block getDbUnitsPerMicron])}] [expr {$target / double([$block getDbUnitsPerMicron])}]]
    }
}

set stream [open $::env(MOVES_OUTPUT) w]
dict for {name place} $moves { puts $stream "$name $place" }
close $stream
puts "eco: [dict size $moves] cells to move off hot rail ends"
