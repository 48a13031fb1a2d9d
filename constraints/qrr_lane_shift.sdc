# Yonne-QRR lane partition, scan shift mode (sign-off)
source /opt/signoff/sdc.tcl

# Clock
# In shift the top's root multiplexer puts the tester's ref_clk on the lane's clock port.
create_clock -name ref_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files have a typical view only, so their arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Mode
# Scan test with the chains shifting: the clock gates held open by their test enable, every scan flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 10 [all_outputs]
# Outputs that drive more than 10 fF in the routed top (budgets document)
set_load 25 [get_ports {seal_req_tdata* seal_req_tkeep* seal_req_tlast seal_req_tuser* seal_req_tvalid}]
set_load 20 [get_ports {egress_tdata* egress_tkeep* egress_tlast egress_tuser* egress_tvalid}]

# Every port on the tester's clock, with the top's 3.0 ns plus its routes and tree offsets
set shift [at_mean_arrival ref_clk]
set shift_in [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
set_input_delay {*}$shift -max 4000 $shift_in
set_input_delay {*}$shift -min 0 $shift_in
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]

# The hold side of the ports that the routed top lets come early or needs held
# keeps its functional minimum (budgets document)
set_input_delay {*}$shift -min -10 [get_ports seal_req_tready]
set_output_delay {*}$shift -min -40 [get_ports {seal_req_tdata* seal_req_tkeep* seal_req_tlast seal_req_tuser* seal_req_tvalid}]
set_output_delay {*}$shift -min -20 [get_ports seal_rsp_tready]
