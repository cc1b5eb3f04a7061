source flow/load.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
set reports $flow_dir/reports
file mkdir $reports
read_db $::env(STAGE_INPUT)

# A constraint that matches nothing shows as a warning while the SDC is read.
sta::redirect_string_begin
read_sdc constraints/$mode.sdc
set sdc_warnings [sta::redirect_string_end]
source $platform/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set unconstrained [sta::redirect_string_end]

report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/${stage}_${mode}_hold.rpt
set stream [open $reports/${stage}_${mode}_setup.rpt]
set text [read $stream]
regexp {Startpoint: (\S+)} $text -> start
regexp {Endpoint: (\S+)} $text -> end
close $stream
set summary [format "%-8s %-12s setup WNS %8.1f TNS %10.1f  hold WNS %7.1f TNS %9.1f  worst %s -> %s" \
    $mode $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    $start $end]
puts $summary
set stream [open $reports/${stage}_${mode}_summary.txt w]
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
