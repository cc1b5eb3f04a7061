source flow/load.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set reports $flow_dir/reports
file mkdir $reports
set name ${stage}_${mode}_$process
read_db $::env(STAGE_INPUT)

# From the clock tree on, port budgets follow the built tree and clocks are
# propagated.
set parasitics $::env(PARASITICS)
if {$parasitics ne "placement"} { set ::clock_tree_built 1 }

# A constraint that matches nothing shows as a warning while the SDC is read.
sta::redirect_string_begin
read_sdc constraints/$mode.sdc
set sdc_warnings [sta::redirect_string_end]
source $platform/setRC.tcl
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
switch -glob -- $parasitics {
    placement { estimate_parasitics -placement }
    tree {
        # as the clock tree stage estimates its wires, on M5
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route { estimate_parasitics -global_routing }
    *.spef { read_spef $parasitics }
    default { error "unknown parasitics $parasitics" }
}

# The port budgets take the clock arrival that the tree has when the
# constraints are read, so with a built tree they are read again over the
# parasitics, as sign-off reads them.
if {[info exists ::clock_tree_built]} {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unconstrained [sta::redirect_string_end]

report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/${name}_hold.rpt
set stream [open $reports/${name}_setup.rpt]
set text [read $stream]
regexp {Startpoint: (\S+)} $text -> start
regexp {Endpoint: (\S+)} $text -> end
close $stream
set summary [format "%-8s %-16s %s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f  worst %s -> %s" \
    $mode $stage $process [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    $start $end]
puts $summary
set stream [open $reports/${name}_summary.txt w]
puts $stream $summary
puts $stream $sdc_warnings
puts $stream $unconstrained
close $stream

if {[string trim $sdc_warnings] ne ""} { error "constraints of mode $mode match nothing:\n$sdc_warnings" }

# Outside shift mode scan_in is bounded by set_max_delay alone, which gives
# OpenSTA no arrival at the first scan input of each chain. Those SI pins are
# left out, as the sign-off command leaves out such inputs.
set unconstrained [lsearch -all -inline -not -regexp [split $unconstrained "\n"] {/SI$|unconstrained endpoints|^\s*$}]
if {[llength $unconstrained]} { error "mode $mode has unconstrained or unclocked timing:\n[join $unconstrained \n]" }
