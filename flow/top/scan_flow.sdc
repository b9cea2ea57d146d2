# With scan_en free, the scan outputs would be held to their 5 ns shift budget in a 1.25 ns
# period, so they get hold repair alone here; sign-off times their setup in shift mode.
set_false_path -setup -to [get_ports scan_out]

# the chain inputs as sign-off takes them, for hold repair of each chain's first register
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_in[0] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pclk_mean -min 0 [get_ports {scan_in[1]}]
