# clocks
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load of the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# clk: store port and limit from the top
set store_in [get_ports {rst_n st_valid st_close st_epoch st_addr st_data st_mask lim_sq}]
set_input_delay {*}$clk_mean -max 671 $store_in
set_input_delay {*}$clk_mean -min 0 $store_in
set store_out [get_ports {st_credit stall_sq}]
set_output_delay {*}$clk_mean -max 671 $store_out
set_output_delay {*}$clk_mean -min 0 $store_out

# clk: tracker ports
set tracker_in [get_ports {req_credit grant_valid grant_buffer grant_way revoke_mask hold_mask released}]
set_input_delay {*}$clk_mean -max 671 $tracker_in
set_input_delay {*}$clk_mean -min 0 $tracker_in
set tracker_out [get_ports {req_valid req_close req_epoch req_buffer req_line done_valid done_buffer drained}]
set_output_delay {*}$clk_mean -max 671 $tracker_out
set_output_delay {*}$clk_mean -min 0 $tracker_out

# clk: L1D bank, on stubs to the top's east pins
set_input_delay {*}$clk_mean -max 550 [get_ports bank_ready]
set_input_delay {*}$clk_mean -min 0 [get_ports bank_ready]
set bank_out [get_ports {bank_valid bank_set bank_way bank_half bank_data bank_be bank_par}]
set_output_delay {*}$clk_mean -max 550 $bank_out
set_output_delay {*}$clk_mean -min 0 $bank_out

# clk: scan chain
set_input_delay {*}$clk_mean -max 671 [get_ports scan_in]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_in]
set_output_delay {*}$clk_mean -max 671 [get_ports scan_out]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out]
