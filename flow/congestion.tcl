source flow/load.tcl
load_design $::env(STAGE_INPUT) constraints/func.sdc
set reports $flow_dir/reports
file mkdir $reports

# global route estimate
set_routing_layers -signal M2-$::env(TOP_SIGNAL_LAYER) -clock M4-$::env(TOP_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_SIGNAL_LAYER) 0.25
global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/5_detail_place_congestion.rpt


# for the layout picture
write_def $flow_dir/5_detail_place.def
