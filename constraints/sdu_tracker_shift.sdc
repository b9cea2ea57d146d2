# clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift mode holds both scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drive and load of the top's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The top reads each output's transition from the tracker's timing view, which takes the
# tracker's own wire to the pin as a lump; a long one there left the top's retired[]
# wires over the slew limit, so the tracker repeats its outputs to a sharper edge.
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# clk: every port, at the top's shift budget plus the longest top wire
set inputs [all_inputs -no_clocks]
set_input_delay {*}$clk_mean -max 5300 $inputs
set_input_delay {*}$clk_mean -min 0 $inputs
set_output_delay {*}$clk_mean -max 5300 [all_outputs]
set_output_delay {*}$clk_mean -min 0 [all_outputs]
