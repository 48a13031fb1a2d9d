# Yonne-QRR connection table partition, functional mode (sign-off)
source /opt/signoff/sdc.tcl

# Clock
create_clock -name core_clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Mode
# Functional mode holds the clock gates' test enable low and selects the data input of every scan flop.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]
# Outputs that drive more than 10 fF in the routed top (budgets document)
set_load 30 [get_ports {lane_rsp_* idle}]
set_load 25 [get_ports {cfg_req_ready cfg_rsp_* cfg_ready cfg_ack_applied cfg_ack_ignored}]
set_load 20 [get_ports {ack_tready scan_out*}]
set_load 15 [get_ports {lane_req_ready* sleep_ack}]

# The top sees each output as a pin of the table's timing view, with the kit's
# 320 ps slew limit. Without a limit at the ports the crossbar's responses left
# through output buffers up to 60 fF of wire away, and 50 of them reached the
# top with 540 to 650 ps at the least load (layout B4).
set_max_transition 320 [all_outputs]

# Port budgets, derived from the routed top in the budgets document
set core [at_mean_arrival core_clk]

# Lane requests and responses, across the channel to the lanes
set request_in [get_ports {lane_req_valid* lane_req_conn* lane_req_seq*}]
set_input_delay {*}$core -max 320 $request_in
set_input_delay {*}$core -min 0 $request_in
set response_out [get_ports {lane_req_ready* lane_rsp_*}]
set_output_delay {*}$core -max 360 $response_out
set_output_delay {*}$core -min 0 $response_out

# ACK frames from the top's slice
set ack_in [get_ports {ack_tdata* ack_tkeep* ack_tlast ack_tuser* ack_tvalid}]
set_input_delay {*}$core -max 410 $ack_in
set_input_delay {*}$core -min 0 $ack_in
set_output_delay {*}$core -max 380 [get_ports ack_tready]
set_output_delay {*}$core -min 0 [get_ports ack_tready]

# Register access port from the top's staging registers
set command_in [delete_from_list [get_ports cfg_req_*] [get_ports cfg_req_ready]]
set command_out [get_ports {cfg_req_ready cfg_rsp_* cfg_ready cfg_ack_applied cfg_ack_ignored}]
set_input_delay {*}$core -max 390 $command_in
set_input_delay {*}$core -min 0 $command_in
set_output_delay {*}$core -max 450 $command_out
set_output_delay {*}$core -min -30 $command_out

# Sleep and reset from the top's core clock registers
set_input_delay {*}$core -max 300 [get_ports sleep_req]
set_input_delay {*}$core -max 310 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports {sleep_req rst_n}]
set_output_delay {*}$core -max 300 [get_ports {idle sleep_ack}]
set_output_delay {*}$core -min 0 [get_ports {idle sleep_ack}]

# Scan inputs
# Scan inputs have no clock here, because scan_en holds every chain on its functional input, yet the timer still
# sees their paths into the scan pins. Bound them like an asynchronous input and cut hold.
set_max_delay -ignore_clock_latency 941 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
