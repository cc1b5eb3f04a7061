set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)

# Liberty at the typical corner, 0.7 V, for the logic's power estimate
source $platform/liberty_suppressions.tcl
foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_db $::env(STAGE_INPUT)
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance. They get that of M7, 0.4 ohm a
# square, as in sign-off.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# logic power
# Synthesis leaves out the clock tree, hold buffers and repair, which the plan
# budgets at a sixth of the placed cells, so the logic's power is raised by
# that share. Every input toggles at 0.2 a cycle, twice the usual default.
set block [ord::get_db_block]
set supply 0.7
set_power_activity -input -activity 0.2
set macro_power 0.0
set taps {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match TAP_* [$inst getName]]} {
        lappend taps $inst
    }
}
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
foreach inst $macros {
    set macro_power [expr {$macro_power + [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]}]
}
set logic_power [expr {($total - $macro_power) * 7 / 6.0}]
puts [format "logic power estimate %.2f mW" [expr {$logic_power * 1e3}]]

# loads
# The logic's power is spread evenly over the tap cells, which stand on a
# regular grid in every row. The end caps are left out, since they crowd the
# row ends at the die and macro edges. Each macro draws the plan's figure at
# one access a clock. Unplaced cells draw nothing here.
set per_tap [expr {$logic_power / [llength $taps]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch -- [$master getName] {
        fakeram_256x64 { set power 4.0e-3 }
        fakeregfile_32x46 { set power 1.0e-3 }
        default { set power [expr {[string match TAP_* [$inst getName]] ? $per_tap : 0.0}] }
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set total_power [expr {$logic_power + 8 * 4.0e-3 + 4 * 1.0e-3}]
puts [format "total load %.2f mW, %.1f mA" [expr {$total_power * 1e3}] [expr {$total_power / $supply * 1e3}]]

# static drop of each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set limit [exec python3 -c {
import sys, tomllib
print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])
} signoff/dobby_txd.limits.toml]
set failed {}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $flow_dir/ir_$net.csv
    set stream [open $flow_dir/ir_$net.csv]
    gets $stream
    set worst 0.0
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name pin layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$name ($x, $y)"
        }
    }
    close $stream
    set percent [expr {100 * $worst / $supply}]
    puts [format "worst node %s %.2f mV, %.2f%% of the supply, limit %s%%, at %s" $net [expr {$worst * 1e3}] $percent $limit $where]
    if {$percent > $limit} { lappend failed $net }
}
if {[llength $failed]} { error "static drop over the limit on $failed" }
