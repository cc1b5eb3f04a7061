source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]
set test [at_mean_arrival tck]

# address unit and filter unit
set unit_inputs [get_ports {req_valid req_quad_en* req_q0_* req_q1_* tex_ready}]
set unit_outputs [get_ports {req_ready tex_valid tex_quad_en* tex_data*}]
set_input_delay {*}$core -max $unit_budget $unit_inputs
set_input_delay {*}$core -min 0 $unit_inputs
set_output_delay {*}$core -max $unit_budget $unit_outputs
set_output_delay {*}$core -min 0 $unit_outputs

# L1 request and return
set l1_inputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_id* l1_rsp_data*}]
set l1_outputs [get_ports {l1_req_valid l1_req_id* l1_req_level* l1_req_bx* l1_req_by* l1_rsp_ready}]
set_input_delay {*}$core -max $l1_budget $l1_inputs
set_input_delay {*}$core -min 0 $l1_inputs
set_output_delay {*}$core -max $l1_budget $l1_outputs
set_output_delay {*}$core -min 0 $l1_outputs

# register port
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max $register_budget $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max $register_budget $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# TAP
set_input_delay {*}$test -max 4500 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 4500 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# scan enable
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
