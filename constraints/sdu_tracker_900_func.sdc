# clocks
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# functional mode holds both scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load of the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The top reads each output's transition from the tracker's timing view, which takes the
# tracker's own wire to the pin as a lump; a long one there left the top's retired[]
# wires over the slew limit, so the tracker repeats its outputs to a sharper edge.
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# clk: slice ports
set slice_in [get_ports {req_valid req_close req_epoch req_buffer req_line done_valid done_buffer drained}]
set_input_delay {*}$clk_mean -max 671 $slice_in
set_input_delay {*}$clk_mean -min 0 $slice_in
set slice_out [get_ports {req_credit grant_valid grant_buffer grant_way revoke_mask hold_mask released}]
set_output_delay {*}$clk_mean -max 671 $slice_out
set_output_delay {*}$clk_mean -min 0 $slice_out

# clk: reset, limit and status from and to the top
set top_in [get_ports {rst_n lim_pending}]
set_input_delay {*}$clk_mean -max 671 $top_in
set_input_delay {*}$clk_mean -min 0 $top_in
set top_out [get_ports {retired stall_pending error}]
set_output_delay {*}$clk_mean -max 671 $top_out
set_output_delay {*}$clk_mean -min 0 $top_out

# clk: L2 port, on stubs to the top's north pins
set l2_in [get_ports {l2_req_credit l2_ack_valid l2_ack_id l2_ack_way l2_prb_valid l2_prb_line l2_agent_ready}]
set_input_delay {*}$clk_mean -max 700 $l2_in
set_input_delay {*}$clk_mean -min 0 $l2_in
set l2_out [get_ports {l2_req_valid l2_req_id l2_req_line l2_prb_credit l2_prs_valid l2_sdu_ready}]
set_output_delay {*}$clk_mean -max 700 $l2_out
set_output_delay {*}$clk_mean -min 0 $l2_out

# clk: scan chain
set_input_delay {*}$clk_mean -max 671 [get_ports scan_in]
set_input_delay {*}$clk_mean -min 0 [get_ports scan_in]
set_output_delay {*}$clk_mean -max 671 [get_ports scan_out]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out]
