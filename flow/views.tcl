set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set views $flow_dir/views
set work $flow_dir/views_work
set step $::env(VIEWS_STEP)
file mkdir $views $work

set design $::env(VIEWS_DESIGN)
if {![file isfile $design]} { error "views: no database $design" }

# Liberty of one corner
# Each corner is read in a session of its own, because with two corners
# loaded write_timing_model gives the fast view the slow corner's
# clock-to-output.
if {$step in {sdc model}} {
    set corner $::env(LIBERTY_CORNER)
    source flow/load.tcl
}

read_db $design
set block [ord::get_db_block]

# routing
# A database is either routed in full, and read with the final stage's
# parasitics, or not routed at all, and estimated from placement.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    incr signal_nets
    if {[$net getWire] ne "NULL"} { incr routed_nets }
}
puts "views: $routed_nets of $signal_nets signal nets routed in $design"
if {$routed_nets && $routed_nets < $signal_nets} {
    error "views: [expr {$signal_nets - $routed_nets}] signal nets of $design have no routing"
}
set routed [expr {$routed_nets > 0}]

# The final stage's extracted parasitics are read for a routed database.
proc annotate_parasitics {} {
    if {!$::routed} {
        # as the clock tree stage estimates its wires, on M5
        source $::platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        return
    }
    read_spef $::env(VIEWS_SPEF)
}

# layout abstract
if {$step eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views/dobby_txd.lef
}

# pin order
# Pins are counted along each edge from its west end, or on the east and
# west edges from its south end.
if {$step eq "layout"} {
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set places {south {} north {} east {} west {}}
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set pin [lindex [$port getBPins] 0]
        if {$pin eq ""} { error "views: port [$port getName] has no pin" }
        set box [lindex [$pin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        if {[$box yMin] == [$die yMin]} {
            set edge south
            set along $x
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
            set along $x
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set along $y
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set along $y
        } else {
            error "views: pin [$port getName] is not on an edge"
        }
        dict lappend places $edge [list $along [$port getName] [[$box getTechLayer] getName] $x $y]
    }

    set stream [open $views/dobby_txd.pins.new w]
    puts $stream "# pin edge order layer x y (um)"
    dict for {edge pins} $places {
        set order 0
        foreach place [lsort -real -index 0 $pins] {
            lassign $place along name layer x y
            puts $stream [format "%s %s %d %s %.3f %.3f" $name $edge [incr order] $layer $x $y]
        }
    }
    close $stream
    file rename -force $views/dobby_txd.pins.new $views/dobby_txd.pins
}

# constraints of one mode as the tool writes them
# Parasitics come first, since the port budgets count from the mean clock
# arrival at the registers of the built tree.
if {$step eq "sdc"} {
    set mode $::env(VIEWS_MODE)
    annotate_parasitics
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $views/dobby_txd_$mode.sdc
}

# timing model of one mode and corner
# The model is written from a copy of the written SDC without its
# set_driving_cell lines, because write_timing_model counts the clock port's
# driving cell into every arc, and OpenSTA has no command to remove one.
# The model keeps the block's 5% derates, so the top must not derate this
# cell again.
if {$step eq "model"} {
    set mode $::env(VIEWS_MODE)
    set stream [open $views/dobby_txd_$mode.sdc]
    set lines [split [string map [list \\\n " "] [read $stream]] \n]
    close $stream
    set sdc $work/dobby_txd_${mode}_$corner.sdc
    set stream [open $sdc w]
    puts $stream [join [lsearch -all -inline -not -glob $lines *set_driving_cell*] \n]
    close $stream

    read_sdc $sdc
    annotate_parasitics
    write_timing_model -library_name dobby_txd_${mode}_$corner -cell_name dobby_txd \
        $views/dobby_txd_${mode}_$corner.lib
}
