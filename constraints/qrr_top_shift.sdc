# Yonne-QRR top level, scan shift mode (sign-off)
source /opt/signoff/sdc.tcl

# Clocks
# The root multiplexers bypass the PLL, so the tester's ref_clk drives the core, register and reference trees.
create_clock -name ref_clk -period 10000 [get_ports ref_clk]

# The forwarded clock carries ref_clk in shift, through the same root multiplexer.
create_generated_clock -name core_clk_out -source [get_ports ref_clk] -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The PLL's views are written from its data sheet figures, not characterized, so its arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */qrr_pll]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */qrr_pll]

# Mode
# Scan test with the chains shifting: ref_clk on every tree, the clock gates held open, the resets taken from the ports.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds every reset port high while the chains shift (integration notes, scan test), so no reset changes
# in this mode and none has a recovery or removal check here. The functional mode times the resets.
set_case_analysis 1 [get_ports {rst_core_n rst_ref_n rst_reg_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port on the tester's clock, reg_clk too, which reaches only the root multiplexer's idle input here
set shift [at_mean_arrival ref_clk]
set shift_in [delete_from_list [all_inputs] [get_ports {ref_clk test_mode scan_en}]]
set shift_out [delete_from_list [all_outputs] [get_ports {core_clk_out core_rst_out_n}]]
set_input_delay {*}$shift -max 3000 $shift_in
set_input_delay {*}$shift -min 0 $shift_in
set_output_delay {*}$shift -max 3000 $shift_out
set_output_delay {*}$shift -min 0 $shift_out

# Core reset to the partners, timed at the pin against the forwarded clock
set_output_delay -clock core_clk_out -max 3000 [get_ports core_rst_out_n]
set_output_delay -clock core_clk_out -min 0 [get_ports core_rst_out_n]

# Forwarded clock
# The port carries the clock itself, not data. It gets an output delay only so that no output is left without one;
# no data path ends there.
set_output_delay {*}$shift 0 [get_ports core_clk_out]
