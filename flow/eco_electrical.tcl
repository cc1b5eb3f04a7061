# Slew and capacitance misses of the routed nets are repaired by upsizing each
# driver within its family and threshold voltage. repair_design cannot serve
# here, since it judges the nets from estimates that fall short of the routed
# wires, and an upsized driver keeps every routed wire in place.
set drivers [electrical_drivers $flow_dir/reports/eco_electrical.rpt]

set dont_use [lmap pattern $::env(DONT_USE_CELLS) { string map {* .*} $pattern }]
proc usable {name} {
    foreach pattern $::dont_use { if {[regexp ^$pattern$ $name]} { return 0 } }
    return 1
}

set db [ord::get_db]
set resized 0
set largest {}
foreach inst $drivers {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^(.*)x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family flavour]} {
        puts "eco: driver $name ([$master getName]) has no drive sizes"
        continue
    }
    set best NULL
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            set candidate_name [$candidate getName]
            if {![regexp "^[string map {. \\.} $family]x\[0-9\]+f?$flavour\$" $candidate_name] || ![usable $candidate_name]} continue
            if {[$candidate getWidth] <= [$master getWidth]} continue
            if {$best eq "NULL" || [$candidate getWidth] < [$best getWidth]} { set best $candidate }
        }
    }
    if {$best ne "NULL"} {
        $inst swapMaster $best
        incr resized
    } else {
        lappend largest $inst
    }
}

# A driver at its largest size gets a buffer of its own threshold voltage
# beside it, which then drives every load of the net.
set buffered 0
foreach inst $largest {
    regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
    set output [$inst getFirstOutput]
    set net [$output getNet]
    lassign [$inst getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_$flavour \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name eco_electrical_$buffered -net_name eco_electrical_net_$buffered
    incr buffered
}
puts "eco: [llength $drivers] drivers of slew or capacitance misses, $resized upsized, $buffered buffered"
