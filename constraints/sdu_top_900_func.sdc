# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so they get twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# the chain inputs reach only scan multiplexers, which scan_en closes here
set_case_analysis 0 [get_ports scan_in]

# neighbours' drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]

# clk: commit port, west edge
set commit_in [get_ports {cmt_valid cmt_addr cmt_data cmt_mask cmt_fence cmt_core_ready}]
set_input_delay {*}$clk_mean -max 450 $commit_in
set_input_delay {*}$clk_mean -min 0 $commit_in
set commit_out [get_ports {cmt_credit cmt_sdu_ready}]
set_output_delay {*}$clk_mean -max 450 $commit_out
set_output_delay {*}$clk_mean -min 0 $commit_out

# clk: L1D banks, east edge
set bank_in [get_ports {bank0_ready bank1_ready bank2_ready bank3_ready}]
set_input_delay {*}$clk_mean -max 500 $bank_in
set_input_delay {*}$clk_mean -min 0 $bank_in
set bank_out [get_ports {bank?_valid bank?_set bank?_way bank?_half bank?_data bank?_be bank?_par}]
set_output_delay {*}$clk_mean -max 500 $bank_out
set_output_delay {*}$clk_mean -min 0 $bank_out

# clk: L2 port, north edge
set l2_in [get_ports {l2_req_credit l2_ack_valid l2_ack_id l2_ack_way l2_prb_valid l2_prb_line l2_agent_ready}]
set_input_delay {*}$clk_mean -max 650 $l2_in
set_input_delay {*}$clk_mean -min 0 $l2_in
set l2_out [get_ports {l2_req_valid l2_req_id l2_req_line l2_prb_credit l2_prs_valid l2_sdu_ready}]
set_output_delay {*}$clk_mean -max 650 $l2_out
set_output_delay {*}$clk_mean -min 0 $l2_out

# clk: scan outputs, which scan_en holds low here
set_output_delay {*}$clk_mean -max 5000 [get_ports scan_out]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out]

# clk: core reset
# rst_n is asynchronous and enters a two-stage synchronizer, so it gets a bound of one period in place of a budget
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# pclk: APB slave, south edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$pclk_mean -max 5000 $apb_in
set_input_delay {*}$pclk_mean -min 0 $apb_in
set apb_out [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$pclk_mean -max 5000 $apb_out
set_output_delay {*}$pclk_mean -min 0 $apb_out

# pclk: APB reset
# presetn is asynchronous and enters a two-stage synchronizer, so it gets a bound of one period in place of a budget
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# every path between the two clocks ends at a synchronizer's first stage or at handshake data that a synchronized
# request or acknowledge qualifies; one clk period bounds it well inside the two stages that the qualifier takes
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
