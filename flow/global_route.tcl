source flow/corners.tcl

set sdc constraints/flow.sdc
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source flow/case_points.tcl
set_propagated_clock [all_clocks]

# routing layers
# Signals use M2 to M7, clocks M4 to M7. M8 and M9 carry only the grid.
# Detailed routing of grt-1 left most of its violations on M2 and M3, so the
# global router leaves more of their tracks free. On M4 to M7 it keeps 15% of
# the tracks free. At 25% the release 1.2 placement needed 124 extra
# iterations, and the router's detours took setup to -429.9 ps before repair,
# against -157.4 ps at 15%.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5

set reports $flow_dir/reports
file mkdir $reports
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/global_route_congestion.rpt -verbose

proc report_stage {title} {
    puts "global route: $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# The port budgets follow the clock arrival at the time the constraints are
# read, so they are read again over the routes' parasitics.
estimate_parasitics -global_routing
read_sdc $sdc
set_propagated_clock [all_clocks]
report_stage "routed, before repair"

# repair on global-route parasitics
# The slew and capacitance limits first, then setup at SS and hold at FF
# together. Hold keeps the clock tree stage's margin, since extraction after
# detailed routing moves short paths by a few picoseconds. Slew and
# capacitance are repaired 20% inside their limits, because the extracted
# wires of drt-6 put pins up to 11% over a limit that these estimates had met
# at a 10% margin.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 100
estimate_parasitics -global_routing
report_stage "after the first repair"

# second repair
# The hold repair and the legalization of the first repair's cells took cts-10
# from +0.2 ps at the end of the setup repair to -49.1 ps, on the enables of
# the pass queue's clock gates. A second repair on the new routes takes back
# what that moved.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 15
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 100
puts "global route: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"

# antennas
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.rpt

estimate_parasitics -global_routing
report_stage "after repair"
report_design_area

global_connect
source flow/checks.tcl
write_db $::env(STAGE_OUTPUT)
