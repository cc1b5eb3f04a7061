source flow/ir_load.tcl

set failed 0
foreach net {VDD VSS} {
    set nodes [rail_nodes $net $reports/ir_final_$net.csv]
    set worst [lindex [lsort -real -decreasing -index 5 $nodes] 0]
    set node [lrange $worst 0 4]
    set percent [lindex $worst 5]
    set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
    puts "worst node of $net at $node"
    puts [format "ir_drop_%s %.2f%% limit %.2f%% %s" $net $percent $limit $verdict]
    if {$verdict eq "FAIL"} { set failed 1 }
}
exit $failed
