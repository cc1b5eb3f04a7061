source flow/ir_load.tcl

set failed 0
foreach net {VDD VSS} {
    set csv $reports/ir_final_$net.csv
    analyze_power_grid -net $net -voltage_file $csv
    set stream [open $csv]
    set lines [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    set volts [lmap line $lines { lindex [split $line ,] 5 }]
    set worst [expr {$net eq "VDD" ? [tcl::mathfunc::min {*}$volts] : [tcl::mathfunc::max {*}$volts]}]
    set node [lrange [split [lindex $lines [lsearch -exact -real $volts $worst]] ,] 0 4]
    set percent [expr {100 * ($net eq "VDD" ? $supply - $worst : $worst) / $supply}]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    puts "worst node of $net at $node"
    puts [format "ir_drop_%s %.2f%% limit %.2f%% %s" $net $percent $limit $verdict]
    if {$verdict eq "FAIL"} { set failed 1 }
}
exit $failed
