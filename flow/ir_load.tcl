set ::env(LIBERTY_CORNER) TT
source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/func.sdc
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# The kit gives M8 and M9 no resistance. They get that of M7, 0.4 ohm a
# square, as in sign-off.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# limits and macro power
# The locked limit is the drop at the heaviest load. The specification's 3%
# holds at 1.25 times that load, and static drop is linear in current, so the
# load and the limit are both raised by 1.25. A limit in LIMITS (ir_drop=PCT)
# can only tighten it.
set margin 1.25
set locked [exec python3 -c {
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
print(limits["limits"]["ir_drop_pct"], *(f"{name} {mw}" for name, mw in limits["power"]["macro_mw"].items()))
} signoff/dobby_txd.limits.toml]
set macro_mw [lrange $locked 1 end]
set limit [expr {$margin * [lindex $locked 0]}]
if {[info exists ::env(LIMITS)] && [regexp {ir_drop=([0-9.]+)} $::env(LIMITS) -> tighter]} {
    if {$tighter > $limit} { error "ir_drop=$tighter would loosen the limit of $limit%" }
    set limit $tighter
}

# logic power
# OpenSTA's power at the typical corner, 0.7 V, with placement parasitics,
# every input toggling at 0.2 a cycle and that activity propagated through the
# logic and the registers, the clocks at their own rates. It is an estimate of
# the logic's share of the heaviest load, since the bench's activity is not
# read here. The clock tree, hold buffers and repair cells are in the database
# now, so nothing is added for them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_power_activity -input -activity 0.2

# loads
# Every placed instance draws its own power at its own place. Each macro
# draws the plan's figure at one access a clock instead of its Liberty power.
set scene [sta::cmd_scene]
set logic_power 0.0
set macro_power 0.0
set instance_power {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set power [expr {[dict get $macro_mw $master] * 1e-3}]
        set macro_power [expr {$macro_power + $power}]
    } else {
        set power [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
        set logic_power [expr {$logic_power + $power}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$margin * $power}]
    dict set instance_power [$inst getName] $power
}
set supply 0.7
set load [expr {$margin * ($logic_power + $macro_power)}]
puts [format "load %.2f mW logic and %.2f mW macros, times %g: %.2f mW, %.1f mA" \
    [expr {$logic_power * 1e3}] [expr {$macro_power * 1e3}] $margin [expr {$load * 1e3}] [expr {$load / $supply * 1e3}]]

# static drop of each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Each node of a rail, from the solver's voltage file, with its drop in
# percent of the supply.
proc rail_nodes {net csv} {
    analyze_power_grid -net $net -voltage_file $csv
    set stream [open $csv]
    set lines [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    lmap line $lines {
        lassign [split $line ,] name terminal layer x y volts
        list $name $terminal $layer $x $y [expr {100 * ($net eq "VDD" ? $::supply - $volts : $volts) / $::supply}]
    }
}
