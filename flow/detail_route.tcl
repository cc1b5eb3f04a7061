set flow_dir $::env(FLOW_DIR)
read_db $::env(STAGE_INPUT)
set reports $flow_dir/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/detail_route_drc.rpt -output_maze $flow_dir/detail_route_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

# antennas
# A diode that repair places needs its own short route, so each round is
# followed by another detailed route, up to three rounds.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route -output_drc $reports/detail_route_drc.rpt -output_maze $flow_dir/detail_route_maze.log \
        -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $reports/detail_route_antennas.rpt
if {![design_is_routed]} { error "the design has unrouted nets" }

write_db $::env(STAGE_OUTPUT)
