set block [ord::get_db_block]
set db [ord::get_db]

# The SLVT share counts logic cells as the layout check does, and swaps stop
# one point short of its limit.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni $logic_types} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt_cells }
}
set slvt_cap [expr {int(0.27 * $logic_cells)}]
puts [format "eco: %d SLVT cells of %d logic cells, swaps stop at %d" $slvt_cells $logic_cells $slvt_cap]

set faster {R L L SL}
set dont_touch {u_tap.u_test_mode_buffer.u_cell u_control.u_bist_active_buffer.u_cell}
set swaps {}
proc swap_faster {inst} {
    if {[$inst getName] in $::dont_touch} { return 0 }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> base flavour]} { return 0 }
    set master [$::db findMaster $base[dict get $::faster $flavour]]
    if {$master eq "NULL"} { return 0 }
    if {$flavour eq "L"} {
        if {$::slvt_cells >= $::slvt_cap} { return 0 }
        incr ::slvt_cells
    }
    $inst swapMaster $master
    lappend ::swaps "[$inst getName] [$master getName]"
    return 1
}

# slew and capacitance
# The driver of each net with a slew or capacitance miss goes one threshold
# voltage faster, up to twice.
for {set round 0} {$round < 2 && [electrical_misses]} {incr round} {
    set swapped 0
    set drivers [electrical_drivers $::flow_dir/reports/eco_electrical_$round.rpt]
    foreach inst $drivers { incr swapped [swap_faster $inst] }
    puts "eco: electrical round $round, [llength $drivers] drivers, $swapped swapped"
    if {!$swapped} break
}

# setup
# Every cell on each path with less than 5 ps of setup slack, the capturing
# register included for its shorter setup time, goes one threshold voltage
# faster, a round at a time, until no such path is left or none of its cells
# can go faster. The margin covers the sign-off command's
# extraction, which read drt-4 up to 5 ps apart from the flow's. A round's
# cells are all chosen before it swaps any, since a swap rebuilds the timing
# graph's edges under the paths found. Clock buffers and gates are left
# alone, since a swap there moves the clock of every register behind them.
set setup_margin 5
for {set round 0} {$round < 12 && 1e12 * [sta::worst_slack_cmd max] < $setup_margin} {incr round} {
    set chosen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin] {
        set endpoint [sta::sta_to_db_pin [$path_end pin]]
        if {$endpoint ne "NULL" && $endpoint ne ""} { dict set chosen [$endpoint getInst] 1 }
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            dict set chosen [$iterm getInst] 1
        }
    }
    set swapped 0
    foreach inst [dict keys $chosen] { incr swapped [swap_faster $inst] }
    puts [format "eco: setup round %d, %d swapped, worst slack %.1f ps" $round $swapped [expr {1e12 * [sta::worst_slack_cmd max]}]]
    if {!$swapped} break
}

# hold
# Each failing hold path slows down by one threshold voltage step on the two
# cells along it with the most setup slack, a round at a time. Only cells
# with 20 ps of setup slack at their output take part, and a step slower
# adds a few picoseconds at SS, so two steps on one setup path stay inside
# that reserve.
set slower {SL L L R}
proc swap_slower {inst} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> base flavour]} { return 0 }
    set master [$::db findMaster $base[dict get $::slower $flavour]]
    if {$master eq "NULL"} { return 0 }
    if {$flavour eq "SL"} { incr ::slvt_cells -1 }
    $inst swapMaster $master
    lappend ::swaps "[$inst getName] [$master getName]"
    return 1
}

# A timing query rebuilds the paths found, so each path's driver pins are
# listed before any slack is read.
for {set round 0} {$round < 12 && [sta::worst_slack_cmd min] < 0} {incr round} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
        set drivers {}
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
            set inst [$iterm getInst]
            if {[$inst getName] in $dont_touch || ![regexp {_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName]]} continue
            lappend drivers [list $inst $pin]
        }
        lappend paths $drivers
    }

    set chosen {}
    foreach drivers $paths {
        set candidates {}
        foreach driver $drivers {
            lassign $driver inst pin
            set setup_slack [get_property $pin slack_max]
            if {$setup_slack eq "INF" || $setup_slack >= 20} { lappend candidates [list $inst [expr {$setup_slack eq "INF" ? 1e9 : $setup_slack}]] }
        }
        foreach candidate [lrange [lsort -real -decreasing -index 1 $candidates] 0 1] {
            dict set chosen [lindex $candidate 0] 1
        }
    }

    set swapped 0
    foreach inst [dict keys $chosen] { incr swapped [swap_slower $inst] }
    puts [format "eco: hold round %d, %d swapped, worst slack %.1f ps" $round $swapped [expr {1e12 * [sta::worst_slack_cmd min]}]]
    if {!$swapped} break
}

set stream [open $flow_dir/reports/eco_swaps.txt w]
puts $stream [join $swaps \n]
close $stream
puts "eco: [llength $swaps] threshold voltage swaps, $slvt_cells SLVT cells"
