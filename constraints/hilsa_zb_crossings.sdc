# configuration, hclk to clk_core
# the request reaches clk_core through a two-flop synchronizer and the held data are
# loaded only once it has, so these paths are bounded to one clk_core period and carry
# no hold check, as is the snapshot acknowledge
set to_core [get_cells {u_cdc.cfg_req_q* u_cdc.cfg_data_q* u_cdc.snap_ack_q*}]
set_max_delay 8.7 -ignore_clock_latency -from $to_core -to [get_clocks clk_core]
set_false_path -hold -from $to_core -to [get_clocks clk_core]

# snapshot, clk_core to hclk
# the same handshake in the other direction, with the configuration acknowledge and the
# synchronized core reset, which reaches hclk through a two-flop synchronizer of its own
set to_bus [get_cells {u_cdc.snap_req_q* u_cdc.snap_data_q* u_cdc.cfg_ack_q* u_reset_sync.stage2_q*}]
set_max_delay 8.7 -ignore_clock_latency -from $to_bus -to [get_clocks hclk]
set_false_path -hold -from $to_bus -to [get_clocks hclk]
