set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures {}

# macros
# Each macro lies inside the core on the manufacturing grid, is fixed, and
# overlaps no other macro.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    foreach {other left low right high} $boxes {
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $high && [$box yMax] > $low} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# supply pins
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net fails the grid check: $message"
    }
}

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] { puts "CHECK FAILED: $failure" }
    error "[llength $failures] placement or supply checks failed"
}
puts "checks: macros legal, every supply pin connected"
