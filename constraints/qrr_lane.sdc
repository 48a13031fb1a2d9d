# Yonne-QRR lane partition, implementation flow
# Functional clock and budgets with test_mode and scan_en left free, so that the shift paths are repaired for hold.
source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]
# Outputs that drive more than 10 fF in the routed top (budgets document)
set_load 25 [get_ports {seal_req_tdata* seal_req_tkeep* seal_req_tlast seal_req_tuser* seal_req_tvalid}]
set_load 20 [get_ports {egress_tdata* egress_tkeep* egress_tlast egress_tuser* egress_tvalid}]

# Port budgets, derived from the routed top in the budgets document
set core [at_mean_arrival core_clk]

# Ingress from the top's slice
set ingress_in [get_ports {ingress_tdata* ingress_tkeep* ingress_tlast ingress_tuser* ingress_tvalid}]
set_input_delay {*}$core -max 500 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 550 [get_ports ingress_tready]
set_output_delay {*}$core -min 0 [get_ports ingress_tready]

# Egress to the top's slice
set egress_out [get_ports {egress_tdata* egress_tkeep* egress_tlast egress_tuser* egress_tvalid}]
set_output_delay {*}$core -max 490 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 370 [get_ports egress_tready]
set_input_delay {*}$core -min 0 [get_ports egress_tready]

# Seal request and response, straight to the die's north edge. At FF the top
# needs the outputs to hold after the edge and lets the inputs come before it.
set seal_req_in [get_ports seal_req_tready]
set seal_rsp_in [get_ports {seal_rsp_tdata* seal_rsp_tkeep* seal_rsp_tlast seal_rsp_tuser* seal_rsp_tvalid}]
set seal_req_out [get_ports {seal_req_tdata* seal_req_tkeep* seal_req_tlast seal_req_tuser* seal_req_tvalid}]
set seal_rsp_out [get_ports seal_rsp_tready]
set_input_delay {*}$core -max 670 $seal_req_in
set_input_delay {*}$core -min -10 $seal_req_in
set_input_delay {*}$core -max 730 $seal_rsp_in
set_input_delay {*}$core -min 0 $seal_rsp_in
set_output_delay {*}$core -max 690 $seal_req_out
set_output_delay {*}$core -min -40 $seal_req_out
set_output_delay {*}$core -max 580 $seal_rsp_out
set_output_delay {*}$core -min -20 $seal_rsp_out

# Connection state request and response, across the channel to the table
set request_out [get_ports {lane_req_valid lane_req_conn* lane_req_seq*}]
set_output_delay {*}$core -max 660 $request_out
set_output_delay {*}$core -min 0 $request_out
set response_in [get_ports {lane_req_ready lane_rsp_*}]
set_input_delay {*}$core -max 600 $response_in
set_input_delay {*}$core -min 0 $response_in

# Control, status, sleep and reset from the top's core clock registers
set_input_delay {*}$core -max 530 [get_ports cfg_enable]
set_input_delay {*}$core -max 400 [get_ports sleep_req]
set_input_delay {*}$core -max 420 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports {cfg_enable sleep_req rst_n}]
set_output_delay {*}$core -max 300 [get_ports cfg_tag_drop]
set_output_delay {*}$core -max 560 [get_ports idle]
set_output_delay {*}$core -max 390 [get_ports sleep_ack]
set_output_delay {*}$core -min 0 [get_ports {cfg_tag_drop idle sleep_ack}]

# Test ports
# Sign-off shifts at 10 ns. Here the chains are timed on the functional clock, so the test ports get the control budget.
set test_in [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max 300 $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
