# port register skew
# The sign-off command holds the clock arrival of every register at a data
# port of clk within 5% of the period of the mean over those registers. The
# clock tree stage splits a leaf net whose registers spread wide into parts
# with buffers of their own, which can leave a few port registers two buffers
# later than the rest (r13-1: 12 registers of the L1 request 55 ps late). A
# port register later than the mean by more than half the bound moves up the
# tree to the lowest net whose arrival is within it, through buffers that
# drive port registers only, and a buffer left without loads is removed. The
# moved clock pins are routed again with the ECO's other changes.
set block [ord::get_db_block]

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

proc is_buffer {inst} {
    regexp {^BUFx} [[$inst getMaster] getName]
}

# registers at the ports of clk, through buffers and inverters only
set port_registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(req_|tex_|l1_)} [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set passes [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
            if {[is_register $inst]} {
                dict set port_registers [$inst getName] $inst
            } elseif {$passes && [$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$passes && [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                lappend nets [[$inst findITerm A] getNet]
            }
        }
    }
}

proc arrival {inst pin} {
    get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise
}

proc drives_port_registers_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            if {![dict exists $::port_registers [$inst getName]]} { return 0 }
        } elseif {[is_buffer $inst]} {
            if {![drives_port_registers_only [[$inst findITerm Y] getNet]]} { return 0 }
        } else {
            return 0
        }
    }
    return 1
}

set bound [expr {0.05 * [get_property [get_clocks clk] period]}]
set arrivals [lmap inst [dict values $port_registers] { arrival $inst CLK }]
set mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco: %d port registers of clk, mean clock arrival %.1f ps, latest %.1f ps, bound %.1f ps" \
    [dict size $port_registers] $mean [tcl::mathfunc::max {*}$arrivals] $bound]

set skew_moves {}
foreach inst [dict values $port_registers] arrival $arrivals {
    if {$arrival - $mean <= $bound / 2} continue
    set net [[$inst findITerm CLK] getNet]
    set target {}
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set buffer [$driver getInst]
        if {![is_buffer $buffer] || ![drives_port_registers_only $net]} break
        set net [[$buffer findITerm A] getNet]
        set target $net
        if {[arrival $buffer A] - $mean <= $bound / 2} break
    }
    if {$target ne {}} { lappend skew_moves $inst $target }
}

# The moves are made in the ECO's reroute, with its other changes.
proc move_port_registers {} {
    set emptied {}
    foreach {inst net} $::skew_moves {
        set clock_pin [$inst findITerm CLK]
        dict set emptied [[[$clock_pin getNet] getFirstOutput] getInst] 1
        $clock_pin disconnect
        $clock_pin connect $net
    }

    # buffers left without loads, from the leaves up
    set removed 0
    while {[dict size $emptied]} {
        set next {}
        foreach buffer [dict keys $emptied] {
            set output [[$buffer findITerm Y] getNet]
            if {[llength [$output getITerms]] > 1} continue
            set input [[$buffer findITerm A] getNet]
            set upstream [$input getFirstOutput]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
            if {$upstream ne "NULL" && [is_buffer [$upstream getInst]]} { dict set next [$upstream getInst] 1 }
        }
        set emptied $next
    }
    puts "eco: [expr {[llength $::skew_moves] / 2}] port registers moved up the clock tree, $removed buffers removed"
}
