# written by flow/views_sdc.tcl (write_sdc) from the final database
###############################################################################
# Created by write_sdc
###############################################################################
current_design hilsa_zb
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk_core -period 8.7000 [get_ports {clk_core}]
set_clock_uncertainty -setup 0.2600 clk_core
set_clock_uncertainty -hold 0.0500 clk_core
set_propagated_clock [get_clocks {clk_core}]
create_clock -name hclk -period 20.0000 [get_ports {hclk}]
set_clock_uncertainty -setup 0.6000 hclk
set_clock_uncertainty -hold 0.0500 hclk
set_propagated_clock [get_clocks {hclk}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[10]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[11]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[2]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[3]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[4]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[5]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[6]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[7]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[8]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[9]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {haddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hburst[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hburst[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hburst[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hburst[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hburst[2]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hburst[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hprot[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hprot[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hprot[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hprot[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hprot[2]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hprot[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hprot[3]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hprot[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hready}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hready}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hresetn}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hresetn}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hsel}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hsel}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hsize[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hsize[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hsize[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hsize[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hsize[2]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hsize[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {htrans[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {htrans[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {htrans[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {htrans[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[0]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[10]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[11]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[12]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[13]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[14]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[15]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[16]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[17]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[18]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[19]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[1]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[20]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[21]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[22]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[23]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[24]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[25]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[26]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[27]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[28]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[29]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[2]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[30]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[31]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[3]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[4]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[5]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[6]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[7]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[8]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[9]}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwrite}]
set_input_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hwrite}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_ready}]
set_input_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_ready}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {rst_core_n}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {rst_core_n}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 6.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {scan_in[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[0]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[100]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[100]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[101]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[101]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[102]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[102]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[103]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[103]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[104]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[104]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[105]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[105]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[106]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[106]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[107]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[107]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[108]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[108]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[109]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[109]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[10]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[110]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[110]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[111]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[111]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[112]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[112]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[113]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[113]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[114]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[114]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[115]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[115]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[116]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[116]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[117]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[117]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[118]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[118]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[119]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[119]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[11]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[120]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[120]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[121]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[121]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[122]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[122]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[123]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[123]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[124]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[124]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[125]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[125]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[126]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[126]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[127]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[127]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[128]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[128]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[129]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[129]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[12]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[130]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[130]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[131]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[131]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[132]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[132]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[133]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[133]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[134]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[134]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[135]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[135]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[136]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[136]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[137]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[137]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[138]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[138]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[139]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[139]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[13]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[140]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[140]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[141]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[141]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[142]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[142]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[143]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[143]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[144]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[144]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[145]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[145]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[146]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[146]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[147]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[147]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[148]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[148]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[149]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[149]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[14]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[150]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[150]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[151]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[151]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[152]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[152]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[153]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[153]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[154]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[154]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[155]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[155]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[156]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[156]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[157]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[157]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[158]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[158]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[159]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[159]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[15]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[160]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[160]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[161]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[161]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[162]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[162]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[163]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[163]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[164]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[164]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[165]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[165]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[166]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[166]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[167]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[167]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[168]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[168]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[169]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[169]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[16]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[170]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[170]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[171]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[171]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[172]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[172]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[173]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[173]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[174]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[174]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[175]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[175]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[176]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[176]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[177]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[177]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[178]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[178]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[179]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[179]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[17]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[180]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[180]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[181]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[181]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[182]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[182]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[183]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[183]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[184]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[184]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[185]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[185]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[186]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[186]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[187]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[187]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[188]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[188]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[189]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[189]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[18]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[190]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[190]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[191]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[191]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[19]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[1]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[20]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[21]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[22]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[23]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[24]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[25]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[26]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[27]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[28]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[29]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[2]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[30]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[31]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[32]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[33]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[34]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[35]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[36]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[37]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[38]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[39]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[3]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[40]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[41]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[42]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[43]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[44]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[45]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[46]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[47]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[48]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[49]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[4]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[50]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[51]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[52]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[53]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[54]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[55]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[56]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[57]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[58]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[59]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[5]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[60]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[61]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[62]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[63]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[64]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[64]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[65]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[65]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[66]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[66]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[67]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[67]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[68]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[68]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[69]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[69]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[6]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[70]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[70]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[71]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[71]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[72]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[72]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[73]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[73]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[74]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[74]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[75]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[75]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[76]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[76]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[77]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[77]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[78]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[78]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[79]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[79]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[7]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[80]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[80]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[81]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[81]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[82]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[82]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[83]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[83]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[84]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[84]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[85]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[85]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[86]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[86]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[87]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[87]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[88]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[88]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[89]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[89]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[8]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[90]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[90]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[91]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[91]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[92]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[92]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[93]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[93]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[94]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[94]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[95]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[95]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[96]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[96]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[97]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[97]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[98]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[98]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[99]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[99]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[9]}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_data[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_valid}]
set_input_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_input_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {test_mode}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[0]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[10]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[11]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[12]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[13]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[14]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[15]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[16]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[17]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[18]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[19]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[1]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[20]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[21]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[22]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[23]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[24]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[25]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[26]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[27]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[28]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[29]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[2]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[30]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[31]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[3]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[4]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[5]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[6]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[7]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[8]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[9]}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hrdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hreadyout}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hreadyout}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hresp}]
set_output_delay 9.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {hresp}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[0]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[10]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[11]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[12]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[13]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[14]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[15]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[16]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[17]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[18]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[19]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[1]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[20]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[21]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[22]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[23]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[24]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[25]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[26]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[27]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[28]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[29]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[2]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[30]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[31]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[32]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[33]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[34]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[35]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[36]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[37]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[38]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[39]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[3]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[40]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[41]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[42]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[43]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[44]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[45]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[46]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[47]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[48]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[49]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[4]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[50]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[51]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[52]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[53]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[54]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[55]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[56]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[57]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[58]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[59]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[5]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[60]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[61]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[62]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[63]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[64]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[64]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[65]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[65]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[66]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[66]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[67]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[67]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[68]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[68]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[69]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[69]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[6]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[70]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[70]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[71]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[71]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[72]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[72]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[73]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[73]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[74]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[74]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[75]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[75]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[76]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[76]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[77]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[77]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[78]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[78]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[79]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[79]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[7]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[80]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[80]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[81]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[81]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[82]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[82]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[83]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[83]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[84]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[84]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[85]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[85]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[86]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[86]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[87]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[87]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[88]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[88]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[89]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[89]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[8]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[90]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[90]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[91]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[91]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[92]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[92]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[93]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[93]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[94]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[94]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[95]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[95]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[9]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_eol}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_eol}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[0]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[10]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[1]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[2]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[3]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[4]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[5]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[6]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[7]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[8]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[9]}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_line[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_valid}]
set_output_delay 4.3500 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {pix_valid}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 2.6100 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 0.0000 -clock [get_clocks {hclk}] -min -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 6.0000 -clock [get_clocks {hclk}] -max -add_delay -reference_pin [get_pins {u_cdc.snap_bist_fail[0]$_DFF_P_/CLK}] [get_ports {scan_out[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_ready}]
set_output_delay 3.5000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_fine_walk.g_lane[0].u_lane.history_q[0][20]$_DFF_P_/CLK}] [get_ports {span_ready}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_cdc.cfg_data_q[0]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[0]$_DFF_P__2981}]\
           [get_cells {u_cdc.cfg_data_q[10]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[10]$_DFF_P__2982}]\
           [get_cells {u_cdc.cfg_data_q[11]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[11]$_DFF_P__2983}]\
           [get_cells {u_cdc.cfg_data_q[12]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[12]$_DFF_P__2984}]\
           [get_cells {u_cdc.cfg_data_q[13]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[13]$_DFF_P__2985}]\
           [get_cells {u_cdc.cfg_data_q[14]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[14]$_DFF_P__2986}]\
           [get_cells {u_cdc.cfg_data_q[15]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[15]$_DFF_P__2987}]\
           [get_cells {u_cdc.cfg_data_q[16]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[16]$_DFF_P__2988}]\
           [get_cells {u_cdc.cfg_data_q[17]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[17]$_DFF_P__2989}]\
           [get_cells {u_cdc.cfg_data_q[18]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[18]$_DFF_P__2990}]\
           [get_cells {u_cdc.cfg_data_q[19]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[19]$_DFF_P__2991}]\
           [get_cells {u_cdc.cfg_data_q[1]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[1]$_DFF_P__2992}]\
           [get_cells {u_cdc.cfg_data_q[20]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[20]$_DFF_P__2993}]\
           [get_cells {u_cdc.cfg_data_q[21]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[21]$_DFF_P__2994}]\
           [get_cells {u_cdc.cfg_data_q[22]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[22]$_DFF_P__2995}]\
           [get_cells {u_cdc.cfg_data_q[23]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[23]$_DFF_P__2996}]\
           [get_cells {u_cdc.cfg_data_q[24]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[24]$_DFF_P__2997}]\
           [get_cells {u_cdc.cfg_data_q[25]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[25]$_DFF_P__2998}]\
           [get_cells {u_cdc.cfg_data_q[26]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[26]$_DFF_P__2999}]\
           [get_cells {u_cdc.cfg_data_q[27]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[27]$_DFF_P__3000}]\
           [get_cells {u_cdc.cfg_data_q[28]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[28]$_DFF_P__3001}]\
           [get_cells {u_cdc.cfg_data_q[29]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[29]$_DFF_P__3002}]\
           [get_cells {u_cdc.cfg_data_q[2]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[2]$_DFF_P__3003}]\
           [get_cells {u_cdc.cfg_data_q[30]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[30]$_DFF_P__3004}]\
           [get_cells {u_cdc.cfg_data_q[3]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[3]$_DFF_P__3005}]\
           [get_cells {u_cdc.cfg_data_q[4]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[4]$_DFF_P__3006}]\
           [get_cells {u_cdc.cfg_data_q[5]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[5]$_DFF_P__3007}]\
           [get_cells {u_cdc.cfg_data_q[6]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[6]$_DFF_P__3008}]\
           [get_cells {u_cdc.cfg_data_q[7]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[7]$_DFF_P__3009}]\
           [get_cells {u_cdc.cfg_data_q[8]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[8]$_DFF_P__3010}]\
           [get_cells {u_cdc.cfg_data_q[9]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[9]$_DFF_P__3011}]\
           [get_cells {u_cdc.cfg_req_q$_DFF_PN0_}]\
           [get_cells {u_cdc.snap_ack_q$_DFF_PN0_}]]\
    -to [get_clocks {clk_core}] 8.7000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_cdc.cfg_ack_q$_DFF_PN1_}]\
           [get_cells {u_cdc.snap_data_q[0]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[0]$_DFF_P__3097}]\
           [get_cells {u_cdc.snap_data_q[100]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[100]$_DFF_P__3098}]\
           [get_cells {u_cdc.snap_data_q[101]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[101]$_DFF_P__3099}]\
           [get_cells {u_cdc.snap_data_q[102]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[102]$_DFF_P__3100}]\
           [get_cells {u_cdc.snap_data_q[103]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[103]$_DFF_P__3101}]\
           [get_cells {u_cdc.snap_data_q[104]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[104]$_DFF_P__3102}]\
           [get_cells {u_cdc.snap_data_q[105]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[105]$_DFF_P__3103}]\
           [get_cells {u_cdc.snap_data_q[106]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[106]$_DFF_P__3104}]\
           [get_cells {u_cdc.snap_data_q[107]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[107]$_DFF_P__3105}]\
           [get_cells {u_cdc.snap_data_q[108]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[108]$_DFF_P__3106}]\
           [get_cells {u_cdc.snap_data_q[109]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[109]$_DFF_P__3107}]\
           [get_cells {u_cdc.snap_data_q[10]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[10]$_DFF_P__3108}]\
           [get_cells {u_cdc.snap_data_q[110]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[110]$_DFF_P__3109}]\
           [get_cells {u_cdc.snap_data_q[111]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[111]$_DFF_P__3110}]\
           [get_cells {u_cdc.snap_data_q[112]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[112]$_DFF_P__3111}]\
           [get_cells {u_cdc.snap_data_q[113]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[113]$_DFF_P__3112}]\
           [get_cells {u_cdc.snap_data_q[114]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[114]$_DFF_P__3113}]\
           [get_cells {u_cdc.snap_data_q[115]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[115]$_DFF_P__3114}]\
           [get_cells {u_cdc.snap_data_q[116]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[116]$_DFF_P__3115}]\
           [get_cells {u_cdc.snap_data_q[117]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[117]$_DFF_P__3116}]\
           [get_cells {u_cdc.snap_data_q[118]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[118]$_DFF_P__3117}]\
           [get_cells {u_cdc.snap_data_q[119]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[119]$_DFF_P__3118}]\
           [get_cells {u_cdc.snap_data_q[11]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[11]$_DFF_P__3119}]\
           [get_cells {u_cdc.snap_data_q[120]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[120]$_DFF_P__3120}]\
           [get_cells {u_cdc.snap_data_q[121]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[121]$_DFF_P__3121}]\
           [get_cells {u_cdc.snap_data_q[122]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[122]$_DFF_P__3122}]\
           [get_cells {u_cdc.snap_data_q[123]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[123]$_DFF_P__3123}]\
           [get_cells {u_cdc.snap_data_q[124]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[124]$_DFF_P__3124}]\
           [get_cells {u_cdc.snap_data_q[125]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[125]$_DFF_P__3125}]\
           [get_cells {u_cdc.snap_data_q[126]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[126]$_DFF_P__3126}]\
           [get_cells {u_cdc.snap_data_q[127]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[127]$_DFF_P__3127}]\
           [get_cells {u_cdc.snap_data_q[128]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[128]$_DFF_P__3128}]\
           [get_cells {u_cdc.snap_data_q[129]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[129]$_DFF_P__3129}]\
           [get_cells {u_cdc.snap_data_q[12]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[12]$_DFF_P__3130}]\
           [get_cells {u_cdc.snap_data_q[130]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[130]$_DFF_P__3131}]\
           [get_cells {u_cdc.snap_data_q[131]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[131]$_DFF_P__3132}]\
           [get_cells {u_cdc.snap_data_q[132]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[132]$_DFF_P__3133}]\
           [get_cells {u_cdc.snap_data_q[133]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[133]$_DFF_P__3134}]\
           [get_cells {u_cdc.snap_data_q[134]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[134]$_DFF_P__3135}]\
           [get_cells {u_cdc.snap_data_q[135]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[135]$_DFF_P__3136}]\
           [get_cells {u_cdc.snap_data_q[136]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[136]$_DFF_P__3137}]\
           [get_cells {u_cdc.snap_data_q[137]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[137]$_DFF_P__3138}]\
           [get_cells {u_cdc.snap_data_q[138]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[138]$_DFF_P__3139}]\
           [get_cells {u_cdc.snap_data_q[139]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[139]$_DFF_P__3140}]\
           [get_cells {u_cdc.snap_data_q[13]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[13]$_DFF_P__3141}]\
           [get_cells {u_cdc.snap_data_q[140]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[140]$_DFF_P__3142}]\
           [get_cells {u_cdc.snap_data_q[141]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[141]$_DFF_P__3143}]\
           [get_cells {u_cdc.snap_data_q[142]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[142]$_DFF_P__3144}]\
           [get_cells {u_cdc.snap_data_q[143]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[143]$_DFF_P__3145}]\
           [get_cells {u_cdc.snap_data_q[144]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[144]$_DFF_P__3146}]\
           [get_cells {u_cdc.snap_data_q[145]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[145]$_DFF_P__3147}]\
           [get_cells {u_cdc.snap_data_q[146]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[146]$_DFF_P__3148}]\
           [get_cells {u_cdc.snap_data_q[147]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[147]$_DFF_P__3149}]\
           [get_cells {u_cdc.snap_data_q[148]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[148]$_DFF_P__3150}]\
           [get_cells {u_cdc.snap_data_q[149]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[149]$_DFF_P__3151}]\
           [get_cells {u_cdc.snap_data_q[14]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[14]$_DFF_P__3152}]\
           [get_cells {u_cdc.snap_data_q[150]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[150]$_DFF_P__3153}]\
           [get_cells {u_cdc.snap_data_q[151]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[151]$_DFF_P__3154}]\
           [get_cells {u_cdc.snap_data_q[152]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[152]$_DFF_P__3155}]\
           [get_cells {u_cdc.snap_data_q[153]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[153]$_DFF_P__3156}]\
           [get_cells {u_cdc.snap_data_q[154]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[154]$_DFF_P__3157}]\
           [get_cells {u_cdc.snap_data_q[155]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[155]$_DFF_P__3158}]\
           [get_cells {u_cdc.snap_data_q[156]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[156]$_DFF_P__3159}]\
           [get_cells {u_cdc.snap_data_q[157]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[157]$_DFF_P__3160}]\
           [get_cells {u_cdc.snap_data_q[158]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[158]$_DFF_P__3161}]\
           [get_cells {u_cdc.snap_data_q[159]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[159]$_DFF_P__3162}]\
           [get_cells {u_cdc.snap_data_q[15]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[15]$_DFF_P__3163}]\
           [get_cells {u_cdc.snap_data_q[160]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[160]$_DFF_P__3164}]\
           [get_cells {u_cdc.snap_data_q[161]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[161]$_DFF_P__3165}]\
           [get_cells {u_cdc.snap_data_q[162]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[162]$_DFF_P__3166}]\
           [get_cells {u_cdc.snap_data_q[163]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[163]$_DFF_P__3167}]\
           [get_cells {u_cdc.snap_data_q[164]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[164]$_DFF_P__3168}]\
           [get_cells {u_cdc.snap_data_q[165]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[165]$_DFF_P__3169}]\
           [get_cells {u_cdc.snap_data_q[166]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[166]$_DFF_P__3170}]\
           [get_cells {u_cdc.snap_data_q[167]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[167]$_DFF_P__3171}]\
           [get_cells {u_cdc.snap_data_q[168]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[168]$_DFF_P__3172}]\
           [get_cells {u_cdc.snap_data_q[169]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[169]$_DFF_P__3173}]\
           [get_cells {u_cdc.snap_data_q[16]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[16]$_DFF_P__3174}]\
           [get_cells {u_cdc.snap_data_q[170]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[170]$_DFF_P__3175}]\
           [get_cells {u_cdc.snap_data_q[171]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[171]$_DFF_P__3176}]\
           [get_cells {u_cdc.snap_data_q[172]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[172]$_DFF_P__3177}]\
           [get_cells {u_cdc.snap_data_q[173]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[173]$_DFF_P__3178}]\
           [get_cells {u_cdc.snap_data_q[174]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[174]$_DFF_P__3179}]\
           [get_cells {u_cdc.snap_data_q[175]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[175]$_DFF_P__3180}]\
           [get_cells {u_cdc.snap_data_q[176]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[176]$_DFF_P__3181}]\
           [get_cells {u_cdc.snap_data_q[177]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[177]$_DFF_P__3182}]\
           [get_cells {u_cdc.snap_data_q[178]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[178]$_DFF_P__3183}]\
           [get_cells {u_cdc.snap_data_q[179]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[179]$_DFF_P__3184}]\
           [get_cells {u_cdc.snap_data_q[17]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[17]$_DFF_P__3185}]\
           [get_cells {u_cdc.snap_data_q[180]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[180]$_DFF_P__3186}]\
           [get_cells {u_cdc.snap_data_q[181]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[181]$_DFF_P__3187}]\
           [get_cells {u_cdc.snap_data_q[182]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[182]$_DFF_P__3188}]\
           [get_cells {u_cdc.snap_data_q[183]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[183]$_DFF_P__3189}]\
           [get_cells {u_cdc.snap_data_q[184]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[184]$_DFF_P__3190}]\
           [get_cells {u_cdc.snap_data_q[185]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[185]$_DFF_P__3191}]\
           [get_cells {u_cdc.snap_data_q[186]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[186]$_DFF_P__3192}]\
           [get_cells {u_cdc.snap_data_q[187]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[187]$_DFF_P__3193}]\
           [get_cells {u_cdc.snap_data_q[188]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[188]$_DFF_P__3194}]\
           [get_cells {u_cdc.snap_data_q[189]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[189]$_DFF_P__3195}]\
           [get_cells {u_cdc.snap_data_q[18]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[18]$_DFF_P__3196}]\
           [get_cells {u_cdc.snap_data_q[190]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[190]$_DFF_P__3197}]\
           [get_cells {u_cdc.snap_data_q[191]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[191]$_DFF_P__3198}]\
           [get_cells {u_cdc.snap_data_q[192]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[192]$_DFF_P__3199}]\
           [get_cells {u_cdc.snap_data_q[193]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[193]$_DFF_P__3200}]\
           [get_cells {u_cdc.snap_data_q[194]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[194]$_DFF_P__3201}]\
           [get_cells {u_cdc.snap_data_q[195]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[195]$_DFF_P__3202}]\
           [get_cells {u_cdc.snap_data_q[196]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[196]$_DFF_P__3203}]\
           [get_cells {u_cdc.snap_data_q[197]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[197]$_DFF_P__3204}]\
           [get_cells {u_cdc.snap_data_q[198]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[198]$_DFF_P__3205}]\
           [get_cells {u_cdc.snap_data_q[199]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[199]$_DFF_P__3206}]\
           [get_cells {u_cdc.snap_data_q[19]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[19]$_DFF_P__3207}]\
           [get_cells {u_cdc.snap_data_q[1]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[1]$_DFF_P__3208}]\
           [get_cells {u_cdc.snap_data_q[200]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[200]$_DFF_P__3209}]\
           [get_cells {u_cdc.snap_data_q[201]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[201]$_DFF_P__3210}]\
           [get_cells {u_cdc.snap_data_q[202]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[202]$_DFF_P__3211}]\
           [get_cells {u_cdc.snap_data_q[203]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[203]$_DFF_P__3212}]\
           [get_cells {u_cdc.snap_data_q[204]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[204]$_DFF_P__3213}]\
           [get_cells {u_cdc.snap_data_q[205]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[205]$_DFF_P__3214}]\
           [get_cells {u_cdc.snap_data_q[206]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[206]$_DFF_P__3215}]\
           [get_cells {u_cdc.snap_data_q[207]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[207]$_DFF_P__3216}]\
           [get_cells {u_cdc.snap_data_q[208]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[208]$_DFF_P__3217}]\
           [get_cells {u_cdc.snap_data_q[209]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[209]$_DFF_P__3218}]\
           [get_cells {u_cdc.snap_data_q[20]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[20]$_DFF_P__3219}]\
           [get_cells {u_cdc.snap_data_q[210]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[210]$_DFF_P__3220}]\
           [get_cells {u_cdc.snap_data_q[211]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[211]$_DFF_P__3221}]\
           [get_cells {u_cdc.snap_data_q[212]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[212]$_DFF_P__3222}]\
           [get_cells {u_cdc.snap_data_q[213]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[213]$_DFF_P__3223}]\
           [get_cells {u_cdc.snap_data_q[214]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[214]$_DFF_P__3224}]\
           [get_cells {u_cdc.snap_data_q[215]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[215]$_DFF_P__3225}]\
           [get_cells {u_cdc.snap_data_q[216]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[216]$_DFF_P__3226}]\
           [get_cells {u_cdc.snap_data_q[217]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[217]$_DFF_P__3227}]\
           [get_cells {u_cdc.snap_data_q[218]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[218]$_DFF_P__3228}]\
           [get_cells {u_cdc.snap_data_q[219]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[219]$_DFF_P__3229}]\
           [get_cells {u_cdc.snap_data_q[21]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[21]$_DFF_P__3230}]\
           [get_cells {u_cdc.snap_data_q[220]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[220]$_DFF_P__3231}]\
           [get_cells {u_cdc.snap_data_q[221]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[221]$_DFF_P__3232}]\
           [get_cells {u_cdc.snap_data_q[222]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[222]$_DFF_P__3233}]\
           [get_cells {u_cdc.snap_data_q[223]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[223]$_DFF_P__3234}]\
           [get_cells {u_cdc.snap_data_q[224]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[224]$_DFF_P__3235}]\
           [get_cells {u_cdc.snap_data_q[225]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[225]$_DFF_P__3236}]\
           [get_cells {u_cdc.snap_data_q[226]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[226]$_DFF_P__3237}]\
           [get_cells {u_cdc.snap_data_q[227]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[227]$_DFF_P__3238}]\
           [get_cells {u_cdc.snap_data_q[228]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[228]$_DFF_P__3239}]\
           [get_cells {u_cdc.snap_data_q[229]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[229]$_DFF_P__3240}]\
           [get_cells {u_cdc.snap_data_q[22]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[22]$_DFF_P__3241}]\
           [get_cells {u_cdc.snap_data_q[230]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[230]$_DFF_P__3242}]\
           [get_cells {u_cdc.snap_data_q[231]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[231]$_DFF_P__3243}]\
           [get_cells {u_cdc.snap_data_q[232]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[232]$_DFF_P__3244}]\
           [get_cells {u_cdc.snap_data_q[233]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[233]$_DFF_P__3245}]\
           [get_cells {u_cdc.snap_data_q[234]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[234]$_DFF_P__3246}]\
           [get_cells {u_cdc.snap_data_q[235]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[235]$_DFF_P__3247}]\
           [get_cells {u_cdc.snap_data_q[236]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[236]$_DFF_P__3248}]\
           [get_cells {u_cdc.snap_data_q[237]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[237]$_DFF_P__3249}]\
           [get_cells {u_cdc.snap_data_q[238]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[238]$_DFF_P__3250}]\
           [get_cells {u_cdc.snap_data_q[239]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[239]$_DFF_P__3251}]\
           [get_cells {u_cdc.snap_data_q[23]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[23]$_DFF_P__3252}]\
           [get_cells {u_cdc.snap_data_q[240]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[240]$_DFF_P__3253}]\
           [get_cells {u_cdc.snap_data_q[241]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[241]$_DFF_P__3254}]\
           [get_cells {u_cdc.snap_data_q[242]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[242]$_DFF_P__3255}]\
           [get_cells {u_cdc.snap_data_q[243]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[243]$_DFF_P__3256}]\
           [get_cells {u_cdc.snap_data_q[244]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[244]$_DFF_P__3257}]\
           [get_cells {u_cdc.snap_data_q[245]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[245]$_DFF_P__3258}]\
           [get_cells {u_cdc.snap_data_q[246]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[246]$_DFF_P__3259}]\
           [get_cells {u_cdc.snap_data_q[247]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[247]$_DFF_P__3260}]\
           [get_cells {u_cdc.snap_data_q[248]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[248]$_DFF_P__3261}]\
           [get_cells {u_cdc.snap_data_q[249]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[249]$_DFF_P__3262}]\
           [get_cells {u_cdc.snap_data_q[24]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[24]$_DFF_P__3263}]\
           [get_cells {u_cdc.snap_data_q[250]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[250]$_DFF_P__3264}]\
           [get_cells {u_cdc.snap_data_q[251]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[251]$_DFF_P__3265}]\
           [get_cells {u_cdc.snap_data_q[252]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[252]$_DFF_P__3266}]\
           [get_cells {u_cdc.snap_data_q[253]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[253]$_DFF_P__3267}]\
           [get_cells {u_cdc.snap_data_q[254]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[254]$_DFF_P__3268}]\
           [get_cells {u_cdc.snap_data_q[255]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[255]$_DFF_P__3269}]\
           [get_cells {u_cdc.snap_data_q[256]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[256]$_DFF_P__3270}]\
           [get_cells {u_cdc.snap_data_q[257]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[257]$_DFF_P__3271}]\
           [get_cells {u_cdc.snap_data_q[258]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[258]$_DFF_P__3272}]\
           [get_cells {u_cdc.snap_data_q[259]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[259]$_DFF_P__3273}]\
           [get_cells {u_cdc.snap_data_q[25]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[25]$_DFF_P__3274}]\
           [get_cells {u_cdc.snap_data_q[260]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[260]$_DFF_P__3275}]\
           [get_cells {u_cdc.snap_data_q[261]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[261]$_DFF_P__3276}]\
           [get_cells {u_cdc.snap_data_q[262]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[262]$_DFF_P__3277}]\
           [get_cells {u_cdc.snap_data_q[263]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[263]$_DFF_P__3278}]\
           [get_cells {u_cdc.snap_data_q[264]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[264]$_DFF_P__3279}]\
           [get_cells {u_cdc.snap_data_q[265]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[265]$_DFF_P__3280}]\
           [get_cells {u_cdc.snap_data_q[266]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[266]$_DFF_P__3281}]\
           [get_cells {u_cdc.snap_data_q[267]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[267]$_DFF_P__3282}]\
           [get_cells {u_cdc.snap_data_q[268]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[268]$_DFF_P__3283}]\
           [get_cells {u_cdc.snap_data_q[269]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[269]$_DFF_P__3284}]\
           [get_cells {u_cdc.snap_data_q[26]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[26]$_DFF_P__3285}]\
           [get_cells {u_cdc.snap_data_q[270]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[270]$_DFF_P__3286}]\
           [get_cells {u_cdc.snap_data_q[271]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[271]$_DFF_P__3287}]\
           [get_cells {u_cdc.snap_data_q[272]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[272]$_DFF_P__3288}]\
           [get_cells {u_cdc.snap_data_q[273]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[273]$_DFF_P__3289}]\
           [get_cells {u_cdc.snap_data_q[274]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[274]$_DFF_P__3290}]\
           [get_cells {u_cdc.snap_data_q[275]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[275]$_DFF_P__3291}]\
           [get_cells {u_cdc.snap_data_q[276]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[276]$_DFF_P__3292}]\
           [get_cells {u_cdc.snap_data_q[277]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[277]$_DFF_P__3293}]\
           [get_cells {u_cdc.snap_data_q[27]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[27]$_DFF_P__3294}]\
           [get_cells {u_cdc.snap_data_q[28]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[28]$_DFF_P__3295}]\
           [get_cells {u_cdc.snap_data_q[29]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[29]$_DFF_P__3296}]\
           [get_cells {u_cdc.snap_data_q[2]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[2]$_DFF_P__3297}]\
           [get_cells {u_cdc.snap_data_q[30]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[30]$_DFF_P__3298}]\
           [get_cells {u_cdc.snap_data_q[31]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[31]$_DFF_P__3299}]\
           [get_cells {u_cdc.snap_data_q[32]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[32]$_DFF_P__3300}]\
           [get_cells {u_cdc.snap_data_q[33]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[33]$_DFF_P__3301}]\
           [get_cells {u_cdc.snap_data_q[34]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[34]$_DFF_P__3302}]\
           [get_cells {u_cdc.snap_data_q[35]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[35]$_DFF_P__3303}]\
           [get_cells {u_cdc.snap_data_q[36]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[36]$_DFF_P__3304}]\
           [get_cells {u_cdc.snap_data_q[37]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[37]$_DFF_P__3305}]\
           [get_cells {u_cdc.snap_data_q[38]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[38]$_DFF_P__3306}]\
           [get_cells {u_cdc.snap_data_q[39]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[39]$_DFF_P__3307}]\
           [get_cells {u_cdc.snap_data_q[3]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[3]$_DFF_P__3308}]\
           [get_cells {u_cdc.snap_data_q[40]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[40]$_DFF_P__3309}]\
           [get_cells {u_cdc.snap_data_q[41]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[41]$_DFF_P__3310}]\
           [get_cells {u_cdc.snap_data_q[42]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[42]$_DFF_P__3311}]\
           [get_cells {u_cdc.snap_data_q[43]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[43]$_DFF_P__3312}]\
           [get_cells {u_cdc.snap_data_q[44]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[44]$_DFF_P__3313}]\
           [get_cells {u_cdc.snap_data_q[45]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[45]$_DFF_P__3314}]\
           [get_cells {u_cdc.snap_data_q[46]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[46]$_DFF_P__3315}]\
           [get_cells {u_cdc.snap_data_q[47]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[47]$_DFF_P__3316}]\
           [get_cells {u_cdc.snap_data_q[48]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[48]$_DFF_P__3317}]\
           [get_cells {u_cdc.snap_data_q[49]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[49]$_DFF_P__3318}]\
           [get_cells {u_cdc.snap_data_q[4]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[4]$_DFF_P__3319}]\
           [get_cells {u_cdc.snap_data_q[50]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[50]$_DFF_P__3320}]\
           [get_cells {u_cdc.snap_data_q[51]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[51]$_DFF_P__3321}]\
           [get_cells {u_cdc.snap_data_q[52]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[52]$_DFF_P__3322}]\
           [get_cells {u_cdc.snap_data_q[53]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[53]$_DFF_P__3323}]\
           [get_cells {u_cdc.snap_data_q[54]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[54]$_DFF_P__3324}]\
           [get_cells {u_cdc.snap_data_q[55]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[55]$_DFF_P__3325}]\
           [get_cells {u_cdc.snap_data_q[56]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[56]$_DFF_P__3326}]\
           [get_cells {u_cdc.snap_data_q[57]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[57]$_DFF_P__3327}]\
           [get_cells {u_cdc.snap_data_q[58]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[58]$_DFF_P__3328}]\
           [get_cells {u_cdc.snap_data_q[59]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[59]$_DFF_P__3329}]\
           [get_cells {u_cdc.snap_data_q[5]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[5]$_DFF_P__3330}]\
           [get_cells {u_cdc.snap_data_q[60]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[60]$_DFF_P__3331}]\
           [get_cells {u_cdc.snap_data_q[61]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[61]$_DFF_P__3332}]\
           [get_cells {u_cdc.snap_data_q[62]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[62]$_DFF_P__3333}]\
           [get_cells {u_cdc.snap_data_q[63]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[63]$_DFF_P__3334}]\
           [get_cells {u_cdc.snap_data_q[64]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[64]$_DFF_P__3335}]\
           [get_cells {u_cdc.snap_data_q[65]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[65]$_DFF_P__3336}]\
           [get_cells {u_cdc.snap_data_q[66]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[66]$_DFF_P__3337}]\
           [get_cells {u_cdc.snap_data_q[67]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[67]$_DFF_P__3338}]\
           [get_cells {u_cdc.snap_data_q[68]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[68]$_DFF_P__3339}]\
           [get_cells {u_cdc.snap_data_q[69]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[69]$_DFF_P__3340}]\
           [get_cells {u_cdc.snap_data_q[6]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[6]$_DFF_P__3341}]\
           [get_cells {u_cdc.snap_data_q[70]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[70]$_DFF_P__3342}]\
           [get_cells {u_cdc.snap_data_q[71]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[71]$_DFF_P__3343}]\
           [get_cells {u_cdc.snap_data_q[72]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[72]$_DFF_P__3344}]\
           [get_cells {u_cdc.snap_data_q[73]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[73]$_DFF_P__3345}]\
           [get_cells {u_cdc.snap_data_q[74]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[74]$_DFF_P__3346}]\
           [get_cells {u_cdc.snap_data_q[75]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[75]$_DFF_P__3347}]\
           [get_cells {u_cdc.snap_data_q[76]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[76]$_DFF_P__3348}]\
           [get_cells {u_cdc.snap_data_q[77]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[77]$_DFF_P__3349}]\
           [get_cells {u_cdc.snap_data_q[78]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[78]$_DFF_P__3350}]\
           [get_cells {u_cdc.snap_data_q[79]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[79]$_DFF_P__3351}]\
           [get_cells {u_cdc.snap_data_q[7]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[7]$_DFF_P__3352}]\
           [get_cells {u_cdc.snap_data_q[80]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[80]$_DFF_P__3353}]\
           [get_cells {u_cdc.snap_data_q[81]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[81]$_DFF_P__3354}]\
           [get_cells {u_cdc.snap_data_q[82]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[82]$_DFF_P__3355}]\
           [get_cells {u_cdc.snap_data_q[83]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[83]$_DFF_P__3356}]\
           [get_cells {u_cdc.snap_data_q[84]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[84]$_DFF_P__3357}]\
           [get_cells {u_cdc.snap_data_q[85]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[85]$_DFF_P__3358}]\
           [get_cells {u_cdc.snap_data_q[86]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[86]$_DFF_P__3359}]\
           [get_cells {u_cdc.snap_data_q[87]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[87]$_DFF_P__3360}]\
           [get_cells {u_cdc.snap_data_q[88]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[88]$_DFF_P__3361}]\
           [get_cells {u_cdc.snap_data_q[89]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[89]$_DFF_P__3362}]\
           [get_cells {u_cdc.snap_data_q[8]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[8]$_DFF_P__3363}]\
           [get_cells {u_cdc.snap_data_q[90]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[90]$_DFF_P__3364}]\
           [get_cells {u_cdc.snap_data_q[91]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[91]$_DFF_P__3365}]\
           [get_cells {u_cdc.snap_data_q[92]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[92]$_DFF_P__3366}]\
           [get_cells {u_cdc.snap_data_q[93]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[93]$_DFF_P__3367}]\
           [get_cells {u_cdc.snap_data_q[94]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[94]$_DFF_P__3368}]\
           [get_cells {u_cdc.snap_data_q[95]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[95]$_DFF_P__3369}]\
           [get_cells {u_cdc.snap_data_q[96]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[96]$_DFF_P__3370}]\
           [get_cells {u_cdc.snap_data_q[97]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[97]$_DFF_P__3371}]\
           [get_cells {u_cdc.snap_data_q[98]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[98]$_DFF_P__3372}]\
           [get_cells {u_cdc.snap_data_q[99]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[99]$_DFF_P__3373}]\
           [get_cells {u_cdc.snap_data_q[9]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[9]$_DFF_P__3374}]\
           [get_cells {u_cdc.snap_req_q$_DFF_PN0_}]\
           [get_cells {u_reset_sync.stage2_q$_DFF_PN0_}]]\
    -to [get_clocks {hclk}] 8.7000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_core_n}]\
    -to [list [get_cells {u_reset_sync.stage1_q$_DFF_PN0_}]\
           [get_cells {u_reset_sync.stage1_q$_DFF_PN0__7985}]\
           [get_cells {u_reset_sync.stage2_q$_DFF_PN0_}]] 8.7000
set_false_path -hold\
    -from [list [get_cells {u_cdc.cfg_data_q[0]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[0]$_DFF_P__2981}]\
           [get_cells {u_cdc.cfg_data_q[10]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[10]$_DFF_P__2982}]\
           [get_cells {u_cdc.cfg_data_q[11]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[11]$_DFF_P__2983}]\
           [get_cells {u_cdc.cfg_data_q[12]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[12]$_DFF_P__2984}]\
           [get_cells {u_cdc.cfg_data_q[13]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[13]$_DFF_P__2985}]\
           [get_cells {u_cdc.cfg_data_q[14]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[14]$_DFF_P__2986}]\
           [get_cells {u_cdc.cfg_data_q[15]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[15]$_DFF_P__2987}]\
           [get_cells {u_cdc.cfg_data_q[16]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[16]$_DFF_P__2988}]\
           [get_cells {u_cdc.cfg_data_q[17]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[17]$_DFF_P__2989}]\
           [get_cells {u_cdc.cfg_data_q[18]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[18]$_DFF_P__2990}]\
           [get_cells {u_cdc.cfg_data_q[19]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[19]$_DFF_P__2991}]\
           [get_cells {u_cdc.cfg_data_q[1]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[1]$_DFF_P__2992}]\
           [get_cells {u_cdc.cfg_data_q[20]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[20]$_DFF_P__2993}]\
           [get_cells {u_cdc.cfg_data_q[21]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[21]$_DFF_P__2994}]\
           [get_cells {u_cdc.cfg_data_q[22]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[22]$_DFF_P__2995}]\
           [get_cells {u_cdc.cfg_data_q[23]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[23]$_DFF_P__2996}]\
           [get_cells {u_cdc.cfg_data_q[24]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[24]$_DFF_P__2997}]\
           [get_cells {u_cdc.cfg_data_q[25]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[25]$_DFF_P__2998}]\
           [get_cells {u_cdc.cfg_data_q[26]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[26]$_DFF_P__2999}]\
           [get_cells {u_cdc.cfg_data_q[27]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[27]$_DFF_P__3000}]\
           [get_cells {u_cdc.cfg_data_q[28]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[28]$_DFF_P__3001}]\
           [get_cells {u_cdc.cfg_data_q[29]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[29]$_DFF_P__3002}]\
           [get_cells {u_cdc.cfg_data_q[2]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[2]$_DFF_P__3003}]\
           [get_cells {u_cdc.cfg_data_q[30]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[30]$_DFF_P__3004}]\
           [get_cells {u_cdc.cfg_data_q[3]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[3]$_DFF_P__3005}]\
           [get_cells {u_cdc.cfg_data_q[4]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[4]$_DFF_P__3006}]\
           [get_cells {u_cdc.cfg_data_q[5]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[5]$_DFF_P__3007}]\
           [get_cells {u_cdc.cfg_data_q[6]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[6]$_DFF_P__3008}]\
           [get_cells {u_cdc.cfg_data_q[7]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[7]$_DFF_P__3009}]\
           [get_cells {u_cdc.cfg_data_q[8]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[8]$_DFF_P__3010}]\
           [get_cells {u_cdc.cfg_data_q[9]$_DFF_P_}]\
           [get_cells {u_cdc.cfg_data_q[9]$_DFF_P__3011}]\
           [get_cells {u_cdc.cfg_req_q$_DFF_PN0_}]\
           [get_cells {u_cdc.snap_ack_q$_DFF_PN0_}]]\
    -to [get_clocks {clk_core}]
set_false_path -hold\
    -from [list [get_cells {u_cdc.cfg_ack_q$_DFF_PN1_}]\
           [get_cells {u_cdc.snap_data_q[0]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[0]$_DFF_P__3097}]\
           [get_cells {u_cdc.snap_data_q[100]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[100]$_DFF_P__3098}]\
           [get_cells {u_cdc.snap_data_q[101]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[101]$_DFF_P__3099}]\
           [get_cells {u_cdc.snap_data_q[102]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[102]$_DFF_P__3100}]\
           [get_cells {u_cdc.snap_data_q[103]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[103]$_DFF_P__3101}]\
           [get_cells {u_cdc.snap_data_q[104]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[104]$_DFF_P__3102}]\
           [get_cells {u_cdc.snap_data_q[105]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[105]$_DFF_P__3103}]\
           [get_cells {u_cdc.snap_data_q[106]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[106]$_DFF_P__3104}]\
           [get_cells {u_cdc.snap_data_q[107]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[107]$_DFF_P__3105}]\
           [get_cells {u_cdc.snap_data_q[108]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[108]$_DFF_P__3106}]\
           [get_cells {u_cdc.snap_data_q[109]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[109]$_DFF_P__3107}]\
           [get_cells {u_cdc.snap_data_q[10]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[10]$_DFF_P__3108}]\
           [get_cells {u_cdc.snap_data_q[110]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[110]$_DFF_P__3109}]\
           [get_cells {u_cdc.snap_data_q[111]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[111]$_DFF_P__3110}]\
           [get_cells {u_cdc.snap_data_q[112]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[112]$_DFF_P__3111}]\
           [get_cells {u_cdc.snap_data_q[113]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[113]$_DFF_P__3112}]\
           [get_cells {u_cdc.snap_data_q[114]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[114]$_DFF_P__3113}]\
           [get_cells {u_cdc.snap_data_q[115]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[115]$_DFF_P__3114}]\
           [get_cells {u_cdc.snap_data_q[116]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[116]$_DFF_P__3115}]\
           [get_cells {u_cdc.snap_data_q[117]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[117]$_DFF_P__3116}]\
           [get_cells {u_cdc.snap_data_q[118]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[118]$_DFF_P__3117}]\
           [get_cells {u_cdc.snap_data_q[119]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[119]$_DFF_P__3118}]\
           [get_cells {u_cdc.snap_data_q[11]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[11]$_DFF_P__3119}]\
           [get_cells {u_cdc.snap_data_q[120]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[120]$_DFF_P__3120}]\
           [get_cells {u_cdc.snap_data_q[121]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[121]$_DFF_P__3121}]\
           [get_cells {u_cdc.snap_data_q[122]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[122]$_DFF_P__3122}]\
           [get_cells {u_cdc.snap_data_q[123]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[123]$_DFF_P__3123}]\
           [get_cells {u_cdc.snap_data_q[124]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[124]$_DFF_P__3124}]\
           [get_cells {u_cdc.snap_data_q[125]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[125]$_DFF_P__3125}]\
           [get_cells {u_cdc.snap_data_q[126]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[126]$_DFF_P__3126}]\
           [get_cells {u_cdc.snap_data_q[127]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[127]$_DFF_P__3127}]\
           [get_cells {u_cdc.snap_data_q[128]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[128]$_DFF_P__3128}]\
           [get_cells {u_cdc.snap_data_q[129]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[129]$_DFF_P__3129}]\
           [get_cells {u_cdc.snap_data_q[12]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[12]$_DFF_P__3130}]\
           [get_cells {u_cdc.snap_data_q[130]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[130]$_DFF_P__3131}]\
           [get_cells {u_cdc.snap_data_q[131]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[131]$_DFF_P__3132}]\
           [get_cells {u_cdc.snap_data_q[132]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[132]$_DFF_P__3133}]\
           [get_cells {u_cdc.snap_data_q[133]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[133]$_DFF_P__3134}]\
           [get_cells {u_cdc.snap_data_q[134]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[134]$_DFF_P__3135}]\
           [get_cells {u_cdc.snap_data_q[135]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[135]$_DFF_P__3136}]\
           [get_cells {u_cdc.snap_data_q[136]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[136]$_DFF_P__3137}]\
           [get_cells {u_cdc.snap_data_q[137]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[137]$_DFF_P__3138}]\
           [get_cells {u_cdc.snap_data_q[138]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[138]$_DFF_P__3139}]\
           [get_cells {u_cdc.snap_data_q[139]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[139]$_DFF_P__3140}]\
           [get_cells {u_cdc.snap_data_q[13]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[13]$_DFF_P__3141}]\
           [get_cells {u_cdc.snap_data_q[140]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[140]$_DFF_P__3142}]\
           [get_cells {u_cdc.snap_data_q[141]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[141]$_DFF_P__3143}]\
           [get_cells {u_cdc.snap_data_q[142]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[142]$_DFF_P__3144}]\
           [get_cells {u_cdc.snap_data_q[143]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[143]$_DFF_P__3145}]\
           [get_cells {u_cdc.snap_data_q[144]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[144]$_DFF_P__3146}]\
           [get_cells {u_cdc.snap_data_q[145]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[145]$_DFF_P__3147}]\
           [get_cells {u_cdc.snap_data_q[146]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[146]$_DFF_P__3148}]\
           [get_cells {u_cdc.snap_data_q[147]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[147]$_DFF_P__3149}]\
           [get_cells {u_cdc.snap_data_q[148]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[148]$_DFF_P__3150}]\
           [get_cells {u_cdc.snap_data_q[149]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[149]$_DFF_P__3151}]\
           [get_cells {u_cdc.snap_data_q[14]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[14]$_DFF_P__3152}]\
           [get_cells {u_cdc.snap_data_q[150]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[150]$_DFF_P__3153}]\
           [get_cells {u_cdc.snap_data_q[151]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[151]$_DFF_P__3154}]\
           [get_cells {u_cdc.snap_data_q[152]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[152]$_DFF_P__3155}]\
           [get_cells {u_cdc.snap_data_q[153]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[153]$_DFF_P__3156}]\
           [get_cells {u_cdc.snap_data_q[154]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[154]$_DFF_P__3157}]\
           [get_cells {u_cdc.snap_data_q[155]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[155]$_DFF_P__3158}]\
           [get_cells {u_cdc.snap_data_q[156]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[156]$_DFF_P__3159}]\
           [get_cells {u_cdc.snap_data_q[157]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[157]$_DFF_P__3160}]\
           [get_cells {u_cdc.snap_data_q[158]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[158]$_DFF_P__3161}]\
           [get_cells {u_cdc.snap_data_q[159]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[159]$_DFF_P__3162}]\
           [get_cells {u_cdc.snap_data_q[15]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[15]$_DFF_P__3163}]\
           [get_cells {u_cdc.snap_data_q[160]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[160]$_DFF_P__3164}]\
           [get_cells {u_cdc.snap_data_q[161]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[161]$_DFF_P__3165}]\
           [get_cells {u_cdc.snap_data_q[162]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[162]$_DFF_P__3166}]\
           [get_cells {u_cdc.snap_data_q[163]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[163]$_DFF_P__3167}]\
           [get_cells {u_cdc.snap_data_q[164]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[164]$_DFF_P__3168}]\
           [get_cells {u_cdc.snap_data_q[165]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[165]$_DFF_P__3169}]\
           [get_cells {u_cdc.snap_data_q[166]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[166]$_DFF_P__3170}]\
           [get_cells {u_cdc.snap_data_q[167]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[167]$_DFF_P__3171}]\
           [get_cells {u_cdc.snap_data_q[168]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[168]$_DFF_P__3172}]\
           [get_cells {u_cdc.snap_data_q[169]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[169]$_DFF_P__3173}]\
           [get_cells {u_cdc.snap_data_q[16]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[16]$_DFF_P__3174}]\
           [get_cells {u_cdc.snap_data_q[170]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[170]$_DFF_P__3175}]\
           [get_cells {u_cdc.snap_data_q[171]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[171]$_DFF_P__3176}]\
           [get_cells {u_cdc.snap_data_q[172]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[172]$_DFF_P__3177}]\
           [get_cells {u_cdc.snap_data_q[173]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[173]$_DFF_P__3178}]\
           [get_cells {u_cdc.snap_data_q[174]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[174]$_DFF_P__3179}]\
           [get_cells {u_cdc.snap_data_q[175]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[175]$_DFF_P__3180}]\
           [get_cells {u_cdc.snap_data_q[176]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[176]$_DFF_P__3181}]\
           [get_cells {u_cdc.snap_data_q[177]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[177]$_DFF_P__3182}]\
           [get_cells {u_cdc.snap_data_q[178]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[178]$_DFF_P__3183}]\
           [get_cells {u_cdc.snap_data_q[179]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[179]$_DFF_P__3184}]\
           [get_cells {u_cdc.snap_data_q[17]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[17]$_DFF_P__3185}]\
           [get_cells {u_cdc.snap_data_q[180]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[180]$_DFF_P__3186}]\
           [get_cells {u_cdc.snap_data_q[181]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[181]$_DFF_P__3187}]\
           [get_cells {u_cdc.snap_data_q[182]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[182]$_DFF_P__3188}]\
           [get_cells {u_cdc.snap_data_q[183]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[183]$_DFF_P__3189}]\
           [get_cells {u_cdc.snap_data_q[184]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[184]$_DFF_P__3190}]\
           [get_cells {u_cdc.snap_data_q[185]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[185]$_DFF_P__3191}]\
           [get_cells {u_cdc.snap_data_q[186]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[186]$_DFF_P__3192}]\
           [get_cells {u_cdc.snap_data_q[187]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[187]$_DFF_P__3193}]\
           [get_cells {u_cdc.snap_data_q[188]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[188]$_DFF_P__3194}]\
           [get_cells {u_cdc.snap_data_q[189]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[189]$_DFF_P__3195}]\
           [get_cells {u_cdc.snap_data_q[18]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[18]$_DFF_P__3196}]\
           [get_cells {u_cdc.snap_data_q[190]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[190]$_DFF_P__3197}]\
           [get_cells {u_cdc.snap_data_q[191]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[191]$_DFF_P__3198}]\
           [get_cells {u_cdc.snap_data_q[192]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[192]$_DFF_P__3199}]\
           [get_cells {u_cdc.snap_data_q[193]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[193]$_DFF_P__3200}]\
           [get_cells {u_cdc.snap_data_q[194]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[194]$_DFF_P__3201}]\
           [get_cells {u_cdc.snap_data_q[195]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[195]$_DFF_P__3202}]\
           [get_cells {u_cdc.snap_data_q[196]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[196]$_DFF_P__3203}]\
           [get_cells {u_cdc.snap_data_q[197]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[197]$_DFF_P__3204}]\
           [get_cells {u_cdc.snap_data_q[198]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[198]$_DFF_P__3205}]\
           [get_cells {u_cdc.snap_data_q[199]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[199]$_DFF_P__3206}]\
           [get_cells {u_cdc.snap_data_q[19]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[19]$_DFF_P__3207}]\
           [get_cells {u_cdc.snap_data_q[1]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[1]$_DFF_P__3208}]\
           [get_cells {u_cdc.snap_data_q[200]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[200]$_DFF_P__3209}]\
           [get_cells {u_cdc.snap_data_q[201]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[201]$_DFF_P__3210}]\
           [get_cells {u_cdc.snap_data_q[202]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[202]$_DFF_P__3211}]\
           [get_cells {u_cdc.snap_data_q[203]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[203]$_DFF_P__3212}]\
           [get_cells {u_cdc.snap_data_q[204]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[204]$_DFF_P__3213}]\
           [get_cells {u_cdc.snap_data_q[205]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[205]$_DFF_P__3214}]\
           [get_cells {u_cdc.snap_data_q[206]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[206]$_DFF_P__3215}]\
           [get_cells {u_cdc.snap_data_q[207]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[207]$_DFF_P__3216}]\
           [get_cells {u_cdc.snap_data_q[208]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[208]$_DFF_P__3217}]\
           [get_cells {u_cdc.snap_data_q[209]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[209]$_DFF_P__3218}]\
           [get_cells {u_cdc.snap_data_q[20]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[20]$_DFF_P__3219}]\
           [get_cells {u_cdc.snap_data_q[210]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[210]$_DFF_P__3220}]\
           [get_cells {u_cdc.snap_data_q[211]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[211]$_DFF_P__3221}]\
           [get_cells {u_cdc.snap_data_q[212]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[212]$_DFF_P__3222}]\
           [get_cells {u_cdc.snap_data_q[213]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[213]$_DFF_P__3223}]\
           [get_cells {u_cdc.snap_data_q[214]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[214]$_DFF_P__3224}]\
           [get_cells {u_cdc.snap_data_q[215]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[215]$_DFF_P__3225}]\
           [get_cells {u_cdc.snap_data_q[216]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[216]$_DFF_P__3226}]\
           [get_cells {u_cdc.snap_data_q[217]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[217]$_DFF_P__3227}]\
           [get_cells {u_cdc.snap_data_q[218]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[218]$_DFF_P__3228}]\
           [get_cells {u_cdc.snap_data_q[219]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[219]$_DFF_P__3229}]\
           [get_cells {u_cdc.snap_data_q[21]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[21]$_DFF_P__3230}]\
           [get_cells {u_cdc.snap_data_q[220]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[220]$_DFF_P__3231}]\
           [get_cells {u_cdc.snap_data_q[221]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[221]$_DFF_P__3232}]\
           [get_cells {u_cdc.snap_data_q[222]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[222]$_DFF_P__3233}]\
           [get_cells {u_cdc.snap_data_q[223]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[223]$_DFF_P__3234}]\
           [get_cells {u_cdc.snap_data_q[224]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[224]$_DFF_P__3235}]\
           [get_cells {u_cdc.snap_data_q[225]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[225]$_DFF_P__3236}]\
           [get_cells {u_cdc.snap_data_q[226]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[226]$_DFF_P__3237}]\
           [get_cells {u_cdc.snap_data_q[227]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[227]$_DFF_P__3238}]\
           [get_cells {u_cdc.snap_data_q[228]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[228]$_DFF_P__3239}]\
           [get_cells {u_cdc.snap_data_q[229]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[229]$_DFF_P__3240}]\
           [get_cells {u_cdc.snap_data_q[22]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[22]$_DFF_P__3241}]\
           [get_cells {u_cdc.snap_data_q[230]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[230]$_DFF_P__3242}]\
           [get_cells {u_cdc.snap_data_q[231]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[231]$_DFF_P__3243}]\
           [get_cells {u_cdc.snap_data_q[232]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[232]$_DFF_P__3244}]\
           [get_cells {u_cdc.snap_data_q[233]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[233]$_DFF_P__3245}]\
           [get_cells {u_cdc.snap_data_q[234]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[234]$_DFF_P__3246}]\
           [get_cells {u_cdc.snap_data_q[235]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[235]$_DFF_P__3247}]\
           [get_cells {u_cdc.snap_data_q[236]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[236]$_DFF_P__3248}]\
           [get_cells {u_cdc.snap_data_q[237]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[237]$_DFF_P__3249}]\
           [get_cells {u_cdc.snap_data_q[238]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[238]$_DFF_P__3250}]\
           [get_cells {u_cdc.snap_data_q[239]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[239]$_DFF_P__3251}]\
           [get_cells {u_cdc.snap_data_q[23]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[23]$_DFF_P__3252}]\
           [get_cells {u_cdc.snap_data_q[240]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[240]$_DFF_P__3253}]\
           [get_cells {u_cdc.snap_data_q[241]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[241]$_DFF_P__3254}]\
           [get_cells {u_cdc.snap_data_q[242]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[242]$_DFF_P__3255}]\
           [get_cells {u_cdc.snap_data_q[243]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[243]$_DFF_P__3256}]\
           [get_cells {u_cdc.snap_data_q[244]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[244]$_DFF_P__3257}]\
           [get_cells {u_cdc.snap_data_q[245]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[245]$_DFF_P__3258}]\
           [get_cells {u_cdc.snap_data_q[246]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[246]$_DFF_P__3259}]\
           [get_cells {u_cdc.snap_data_q[247]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[247]$_DFF_P__3260}]\
           [get_cells {u_cdc.snap_data_q[248]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[248]$_DFF_P__3261}]\
           [get_cells {u_cdc.snap_data_q[249]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[249]$_DFF_P__3262}]\
           [get_cells {u_cdc.snap_data_q[24]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[24]$_DFF_P__3263}]\
           [get_cells {u_cdc.snap_data_q[250]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[250]$_DFF_P__3264}]\
           [get_cells {u_cdc.snap_data_q[251]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[251]$_DFF_P__3265}]\
           [get_cells {u_cdc.snap_data_q[252]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[252]$_DFF_P__3266}]\
           [get_cells {u_cdc.snap_data_q[253]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[253]$_DFF_P__3267}]\
           [get_cells {u_cdc.snap_data_q[254]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[254]$_DFF_P__3268}]\
           [get_cells {u_cdc.snap_data_q[255]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[255]$_DFF_P__3269}]\
           [get_cells {u_cdc.snap_data_q[256]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[256]$_DFF_P__3270}]\
           [get_cells {u_cdc.snap_data_q[257]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[257]$_DFF_P__3271}]\
           [get_cells {u_cdc.snap_data_q[258]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[258]$_DFF_P__3272}]\
           [get_cells {u_cdc.snap_data_q[259]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[259]$_DFF_P__3273}]\
           [get_cells {u_cdc.snap_data_q[25]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[25]$_DFF_P__3274}]\
           [get_cells {u_cdc.snap_data_q[260]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[260]$_DFF_P__3275}]\
           [get_cells {u_cdc.snap_data_q[261]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[261]$_DFF_P__3276}]\
           [get_cells {u_cdc.snap_data_q[262]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[262]$_DFF_P__3277}]\
           [get_cells {u_cdc.snap_data_q[263]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[263]$_DFF_P__3278}]\
           [get_cells {u_cdc.snap_data_q[264]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[264]$_DFF_P__3279}]\
           [get_cells {u_cdc.snap_data_q[265]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[265]$_DFF_P__3280}]\
           [get_cells {u_cdc.snap_data_q[266]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[266]$_DFF_P__3281}]\
           [get_cells {u_cdc.snap_data_q[267]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[267]$_DFF_P__3282}]\
           [get_cells {u_cdc.snap_data_q[268]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[268]$_DFF_P__3283}]\
           [get_cells {u_cdc.snap_data_q[269]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[269]$_DFF_P__3284}]\
           [get_cells {u_cdc.snap_data_q[26]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[26]$_DFF_P__3285}]\
           [get_cells {u_cdc.snap_data_q[270]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[270]$_DFF_P__3286}]\
           [get_cells {u_cdc.snap_data_q[271]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[271]$_DFF_P__3287}]\
           [get_cells {u_cdc.snap_data_q[272]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[272]$_DFF_P__3288}]\
           [get_cells {u_cdc.snap_data_q[273]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[273]$_DFF_P__3289}]\
           [get_cells {u_cdc.snap_data_q[274]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[274]$_DFF_P__3290}]\
           [get_cells {u_cdc.snap_data_q[275]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[275]$_DFF_P__3291}]\
           [get_cells {u_cdc.snap_data_q[276]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[276]$_DFF_P__3292}]\
           [get_cells {u_cdc.snap_data_q[277]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[277]$_DFF_P__3293}]\
           [get_cells {u_cdc.snap_data_q[27]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[27]$_DFF_P__3294}]\
           [get_cells {u_cdc.snap_data_q[28]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[28]$_DFF_P__3295}]\
           [get_cells {u_cdc.snap_data_q[29]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[29]$_DFF_P__3296}]\
           [get_cells {u_cdc.snap_data_q[2]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[2]$_DFF_P__3297}]\
           [get_cells {u_cdc.snap_data_q[30]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[30]$_DFF_P__3298}]\
           [get_cells {u_cdc.snap_data_q[31]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[31]$_DFF_P__3299}]\
           [get_cells {u_cdc.snap_data_q[32]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[32]$_DFF_P__3300}]\
           [get_cells {u_cdc.snap_data_q[33]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[33]$_DFF_P__3301}]\
           [get_cells {u_cdc.snap_data_q[34]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[34]$_DFF_P__3302}]\
           [get_cells {u_cdc.snap_data_q[35]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[35]$_DFF_P__3303}]\
           [get_cells {u_cdc.snap_data_q[36]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[36]$_DFF_P__3304}]\
           [get_cells {u_cdc.snap_data_q[37]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[37]$_DFF_P__3305}]\
           [get_cells {u_cdc.snap_data_q[38]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[38]$_DFF_P__3306}]\
           [get_cells {u_cdc.snap_data_q[39]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[39]$_DFF_P__3307}]\
           [get_cells {u_cdc.snap_data_q[3]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[3]$_DFF_P__3308}]\
           [get_cells {u_cdc.snap_data_q[40]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[40]$_DFF_P__3309}]\
           [get_cells {u_cdc.snap_data_q[41]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[41]$_DFF_P__3310}]\
           [get_cells {u_cdc.snap_data_q[42]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[42]$_DFF_P__3311}]\
           [get_cells {u_cdc.snap_data_q[43]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[43]$_DFF_P__3312}]\
           [get_cells {u_cdc.snap_data_q[44]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[44]$_DFF_P__3313}]\
           [get_cells {u_cdc.snap_data_q[45]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[45]$_DFF_P__3314}]\
           [get_cells {u_cdc.snap_data_q[46]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[46]$_DFF_P__3315}]\
           [get_cells {u_cdc.snap_data_q[47]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[47]$_DFF_P__3316}]\
           [get_cells {u_cdc.snap_data_q[48]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[48]$_DFF_P__3317}]\
           [get_cells {u_cdc.snap_data_q[49]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[49]$_DFF_P__3318}]\
           [get_cells {u_cdc.snap_data_q[4]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[4]$_DFF_P__3319}]\
           [get_cells {u_cdc.snap_data_q[50]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[50]$_DFF_P__3320}]\
           [get_cells {u_cdc.snap_data_q[51]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[51]$_DFF_P__3321}]\
           [get_cells {u_cdc.snap_data_q[52]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[52]$_DFF_P__3322}]\
           [get_cells {u_cdc.snap_data_q[53]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[53]$_DFF_P__3323}]\
           [get_cells {u_cdc.snap_data_q[54]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[54]$_DFF_P__3324}]\
           [get_cells {u_cdc.snap_data_q[55]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[55]$_DFF_P__3325}]\
           [get_cells {u_cdc.snap_data_q[56]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[56]$_DFF_P__3326}]\
           [get_cells {u_cdc.snap_data_q[57]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[57]$_DFF_P__3327}]\
           [get_cells {u_cdc.snap_data_q[58]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[58]$_DFF_P__3328}]\
           [get_cells {u_cdc.snap_data_q[59]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[59]$_DFF_P__3329}]\
           [get_cells {u_cdc.snap_data_q[5]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[5]$_DFF_P__3330}]\
           [get_cells {u_cdc.snap_data_q[60]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[60]$_DFF_P__3331}]\
           [get_cells {u_cdc.snap_data_q[61]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[61]$_DFF_P__3332}]\
           [get_cells {u_cdc.snap_data_q[62]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[62]$_DFF_P__3333}]\
           [get_cells {u_cdc.snap_data_q[63]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[63]$_DFF_P__3334}]\
           [get_cells {u_cdc.snap_data_q[64]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[64]$_DFF_P__3335}]\
           [get_cells {u_cdc.snap_data_q[65]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[65]$_DFF_P__3336}]\
           [get_cells {u_cdc.snap_data_q[66]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[66]$_DFF_P__3337}]\
           [get_cells {u_cdc.snap_data_q[67]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[67]$_DFF_P__3338}]\
           [get_cells {u_cdc.snap_data_q[68]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[68]$_DFF_P__3339}]\
           [get_cells {u_cdc.snap_data_q[69]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[69]$_DFF_P__3340}]\
           [get_cells {u_cdc.snap_data_q[6]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[6]$_DFF_P__3341}]\
           [get_cells {u_cdc.snap_data_q[70]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[70]$_DFF_P__3342}]\
           [get_cells {u_cdc.snap_data_q[71]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[71]$_DFF_P__3343}]\
           [get_cells {u_cdc.snap_data_q[72]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[72]$_DFF_P__3344}]\
           [get_cells {u_cdc.snap_data_q[73]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[73]$_DFF_P__3345}]\
           [get_cells {u_cdc.snap_data_q[74]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[74]$_DFF_P__3346}]\
           [get_cells {u_cdc.snap_data_q[75]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[75]$_DFF_P__3347}]\
           [get_cells {u_cdc.snap_data_q[76]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[76]$_DFF_P__3348}]\
           [get_cells {u_cdc.snap_data_q[77]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[77]$_DFF_P__3349}]\
           [get_cells {u_cdc.snap_data_q[78]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[78]$_DFF_P__3350}]\
           [get_cells {u_cdc.snap_data_q[79]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[79]$_DFF_P__3351}]\
           [get_cells {u_cdc.snap_data_q[7]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[7]$_DFF_P__3352}]\
           [get_cells {u_cdc.snap_data_q[80]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[80]$_DFF_P__3353}]\
           [get_cells {u_cdc.snap_data_q[81]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[81]$_DFF_P__3354}]\
           [get_cells {u_cdc.snap_data_q[82]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[82]$_DFF_P__3355}]\
           [get_cells {u_cdc.snap_data_q[83]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[83]$_DFF_P__3356}]\
           [get_cells {u_cdc.snap_data_q[84]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[84]$_DFF_P__3357}]\
           [get_cells {u_cdc.snap_data_q[85]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[85]$_DFF_P__3358}]\
           [get_cells {u_cdc.snap_data_q[86]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[86]$_DFF_P__3359}]\
           [get_cells {u_cdc.snap_data_q[87]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[87]$_DFF_P__3360}]\
           [get_cells {u_cdc.snap_data_q[88]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[88]$_DFF_P__3361}]\
           [get_cells {u_cdc.snap_data_q[89]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[89]$_DFF_P__3362}]\
           [get_cells {u_cdc.snap_data_q[8]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[8]$_DFF_P__3363}]\
           [get_cells {u_cdc.snap_data_q[90]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[90]$_DFF_P__3364}]\
           [get_cells {u_cdc.snap_data_q[91]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[91]$_DFF_P__3365}]\
           [get_cells {u_cdc.snap_data_q[92]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[92]$_DFF_P__3366}]\
           [get_cells {u_cdc.snap_data_q[93]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[93]$_DFF_P__3367}]\
           [get_cells {u_cdc.snap_data_q[94]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[94]$_DFF_P__3368}]\
           [get_cells {u_cdc.snap_data_q[95]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[95]$_DFF_P__3369}]\
           [get_cells {u_cdc.snap_data_q[96]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[96]$_DFF_P__3370}]\
           [get_cells {u_cdc.snap_data_q[97]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[97]$_DFF_P__3371}]\
           [get_cells {u_cdc.snap_data_q[98]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[98]$_DFF_P__3372}]\
           [get_cells {u_cdc.snap_data_q[99]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[99]$_DFF_P__3373}]\
           [get_cells {u_cdc.snap_data_q[9]$_DFF_P_}]\
           [get_cells {u_cdc.snap_data_q[9]$_DFF_P__3374}]\
           [get_cells {u_cdc.snap_req_q$_DFF_PN0_}]\
           [get_cells {u_reset_sync.stage2_q$_DFF_PN0_}]]\
    -to [get_clocks {hclk}]
set_false_path -hold\
    -from [get_ports {rst_core_n}]\
    -to [list [get_cells {u_reset_sync.stage1_q$_DFF_PN0_}]\
           [get_cells {u_reset_sync.stage1_q$_DFF_PN0__7985}]\
           [get_cells {u_reset_sync.stage2_q$_DFF_PN0_}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0150 [get_ports {hreadyout}]
set_load -pin_load 0.0150 [get_ports {hresp}]
set_load -pin_load 0.0200 [get_ports {pix_eol}]
set_load -pin_load 0.0200 [get_ports {pix_valid}]
set_load -pin_load 0.0100 [get_ports {span_ready}]
set_load -pin_load 0.0150 [get_ports {hrdata[31]}]
set_load -pin_load 0.0150 [get_ports {hrdata[30]}]
set_load -pin_load 0.0150 [get_ports {hrdata[29]}]
set_load -pin_load 0.0150 [get_ports {hrdata[28]}]
set_load -pin_load 0.0150 [get_ports {hrdata[27]}]
set_load -pin_load 0.0150 [get_ports {hrdata[26]}]
set_load -pin_load 0.0150 [get_ports {hrdata[25]}]
set_load -pin_load 0.0150 [get_ports {hrdata[24]}]
set_load -pin_load 0.0150 [get_ports {hrdata[23]}]
set_load -pin_load 0.0150 [get_ports {hrdata[22]}]
set_load -pin_load 0.0150 [get_ports {hrdata[21]}]
set_load -pin_load 0.0150 [get_ports {hrdata[20]}]
set_load -pin_load 0.0150 [get_ports {hrdata[19]}]
set_load -pin_load 0.0150 [get_ports {hrdata[18]}]
set_load -pin_load 0.0150 [get_ports {hrdata[17]}]
set_load -pin_load 0.0150 [get_ports {hrdata[16]}]
set_load -pin_load 0.0150 [get_ports {hrdata[15]}]
set_load -pin_load 0.0150 [get_ports {hrdata[14]}]
set_load -pin_load 0.0150 [get_ports {hrdata[13]}]
set_load -pin_load 0.0150 [get_ports {hrdata[12]}]
set_load -pin_load 0.0150 [get_ports {hrdata[11]}]
set_load -pin_load 0.0150 [get_ports {hrdata[10]}]
set_load -pin_load 0.0150 [get_ports {hrdata[9]}]
set_load -pin_load 0.0150 [get_ports {hrdata[8]}]
set_load -pin_load 0.0150 [get_ports {hrdata[7]}]
set_load -pin_load 0.0150 [get_ports {hrdata[6]}]
set_load -pin_load 0.0150 [get_ports {hrdata[5]}]
set_load -pin_load 0.0150 [get_ports {hrdata[4]}]
set_load -pin_load 0.0150 [get_ports {hrdata[3]}]
set_load -pin_load 0.0150 [get_ports {hrdata[2]}]
set_load -pin_load 0.0150 [get_ports {hrdata[1]}]
set_load -pin_load 0.0150 [get_ports {hrdata[0]}]
set_load -pin_load 0.0200 [get_ports {pix_data[95]}]
set_load -pin_load 0.0200 [get_ports {pix_data[94]}]
set_load -pin_load 0.0200 [get_ports {pix_data[93]}]
set_load -pin_load 0.0200 [get_ports {pix_data[92]}]
set_load -pin_load 0.0200 [get_ports {pix_data[91]}]
set_load -pin_load 0.0200 [get_ports {pix_data[90]}]
set_load -pin_load 0.0200 [get_ports {pix_data[89]}]
set_load -pin_load 0.0200 [get_ports {pix_data[88]}]
set_load -pin_load 0.0200 [get_ports {pix_data[87]}]
set_load -pin_load 0.0200 [get_ports {pix_data[86]}]
set_load -pin_load 0.0200 [get_ports {pix_data[85]}]
set_load -pin_load 0.0200 [get_ports {pix_data[84]}]
set_load -pin_load 0.0200 [get_ports {pix_data[83]}]
set_load -pin_load 0.0200 [get_ports {pix_data[82]}]
set_load -pin_load 0.0200 [get_ports {pix_data[81]}]
set_load -pin_load 0.0200 [get_ports {pix_data[80]}]
set_load -pin_load 0.0200 [get_ports {pix_data[79]}]
set_load -pin_load 0.0200 [get_ports {pix_data[78]}]
set_load -pin_load 0.0200 [get_ports {pix_data[77]}]
set_load -pin_load 0.0200 [get_ports {pix_data[76]}]
set_load -pin_load 0.0200 [get_ports {pix_data[75]}]
set_load -pin_load 0.0200 [get_ports {pix_data[74]}]
set_load -pin_load 0.0200 [get_ports {pix_data[73]}]
set_load -pin_load 0.0200 [get_ports {pix_data[72]}]
set_load -pin_load 0.0200 [get_ports {pix_data[71]}]
set_load -pin_load 0.0200 [get_ports {pix_data[70]}]
set_load -pin_load 0.0200 [get_ports {pix_data[69]}]
set_load -pin_load 0.0200 [get_ports {pix_data[68]}]
set_load -pin_load 0.0200 [get_ports {pix_data[67]}]
set_load -pin_load 0.0200 [get_ports {pix_data[66]}]
set_load -pin_load 0.0200 [get_ports {pix_data[65]}]
set_load -pin_load 0.0200 [get_ports {pix_data[64]}]
set_load -pin_load 0.0200 [get_ports {pix_data[63]}]
set_load -pin_load 0.0200 [get_ports {pix_data[62]}]
set_load -pin_load 0.0200 [get_ports {pix_data[61]}]
set_load -pin_load 0.0200 [get_ports {pix_data[60]}]
set_load -pin_load 0.0200 [get_ports {pix_data[59]}]
set_load -pin_load 0.0200 [get_ports {pix_data[58]}]
set_load -pin_load 0.0200 [get_ports {pix_data[57]}]
set_load -pin_load 0.0200 [get_ports {pix_data[56]}]
set_load -pin_load 0.0200 [get_ports {pix_data[55]}]
set_load -pin_load 0.0200 [get_ports {pix_data[54]}]
set_load -pin_load 0.0200 [get_ports {pix_data[53]}]
set_load -pin_load 0.0200 [get_ports {pix_data[52]}]
set_load -pin_load 0.0200 [get_ports {pix_data[51]}]
set_load -pin_load 0.0200 [get_ports {pix_data[50]}]
set_load -pin_load 0.0200 [get_ports {pix_data[49]}]
set_load -pin_load 0.0200 [get_ports {pix_data[48]}]
set_load -pin_load 0.0200 [get_ports {pix_data[47]}]
set_load -pin_load 0.0200 [get_ports {pix_data[46]}]
set_load -pin_load 0.0200 [get_ports {pix_data[45]}]
set_load -pin_load 0.0200 [get_ports {pix_data[44]}]
set_load -pin_load 0.0200 [get_ports {pix_data[43]}]
set_load -pin_load 0.0200 [get_ports {pix_data[42]}]
set_load -pin_load 0.0200 [get_ports {pix_data[41]}]
set_load -pin_load 0.0200 [get_ports {pix_data[40]}]
set_load -pin_load 0.0200 [get_ports {pix_data[39]}]
set_load -pin_load 0.0200 [get_ports {pix_data[38]}]
set_load -pin_load 0.0200 [get_ports {pix_data[37]}]
set_load -pin_load 0.0200 [get_ports {pix_data[36]}]
set_load -pin_load 0.0200 [get_ports {pix_data[35]}]
set_load -pin_load 0.0200 [get_ports {pix_data[34]}]
set_load -pin_load 0.0200 [get_ports {pix_data[33]}]
set_load -pin_load 0.0200 [get_ports {pix_data[32]}]
set_load -pin_load 0.0200 [get_ports {pix_data[31]}]
set_load -pin_load 0.0200 [get_ports {pix_data[30]}]
set_load -pin_load 0.0200 [get_ports {pix_data[29]}]
set_load -pin_load 0.0200 [get_ports {pix_data[28]}]
set_load -pin_load 0.0200 [get_ports {pix_data[27]}]
set_load -pin_load 0.0200 [get_ports {pix_data[26]}]
set_load -pin_load 0.0200 [get_ports {pix_data[25]}]
set_load -pin_load 0.0200 [get_ports {pix_data[24]}]
set_load -pin_load 0.0200 [get_ports {pix_data[23]}]
set_load -pin_load 0.0200 [get_ports {pix_data[22]}]
set_load -pin_load 0.0200 [get_ports {pix_data[21]}]
set_load -pin_load 0.0200 [get_ports {pix_data[20]}]
set_load -pin_load 0.0200 [get_ports {pix_data[19]}]
set_load -pin_load 0.0200 [get_ports {pix_data[18]}]
set_load -pin_load 0.0200 [get_ports {pix_data[17]}]
set_load -pin_load 0.0200 [get_ports {pix_data[16]}]
set_load -pin_load 0.0200 [get_ports {pix_data[15]}]
set_load -pin_load 0.0200 [get_ports {pix_data[14]}]
set_load -pin_load 0.0200 [get_ports {pix_data[13]}]
set_load -pin_load 0.0200 [get_ports {pix_data[12]}]
set_load -pin_load 0.0200 [get_ports {pix_data[11]}]
set_load -pin_load 0.0200 [get_ports {pix_data[10]}]
set_load -pin_load 0.0200 [get_ports {pix_data[9]}]
set_load -pin_load 0.0200 [get_ports {pix_data[8]}]
set_load -pin_load 0.0200 [get_ports {pix_data[7]}]
set_load -pin_load 0.0200 [get_ports {pix_data[6]}]
set_load -pin_load 0.0200 [get_ports {pix_data[5]}]
set_load -pin_load 0.0200 [get_ports {pix_data[4]}]
set_load -pin_load 0.0200 [get_ports {pix_data[3]}]
set_load -pin_load 0.0200 [get_ports {pix_data[2]}]
set_load -pin_load 0.0200 [get_ports {pix_data[1]}]
set_load -pin_load 0.0200 [get_ports {pix_data[0]}]
set_load -pin_load 0.0200 [get_ports {pix_line[10]}]
set_load -pin_load 0.0200 [get_ports {pix_line[9]}]
set_load -pin_load 0.0200 [get_ports {pix_line[8]}]
set_load -pin_load 0.0200 [get_ports {pix_line[7]}]
set_load -pin_load 0.0200 [get_ports {pix_line[6]}]
set_load -pin_load 0.0200 [get_ports {pix_line[5]}]
set_load -pin_load 0.0200 [get_ports {pix_line[4]}]
set_load -pin_load 0.0200 [get_ports {pix_line[3]}]
set_load -pin_load 0.0200 [get_ports {pix_line[2]}]
set_load -pin_load 0.0200 [get_ports {pix_line[1]}]
set_load -pin_load 0.0200 [get_ports {pix_line[0]}]
set_load -pin_load 0.0100 [get_ports {scan_out[8]}]
set_load -pin_load 0.0100 [get_ports {scan_out[7]}]
set_load -pin_load 0.0100 [get_ports {scan_out[6]}]
set_load -pin_load 0.0100 [get_ports {scan_out[5]}]
set_load -pin_load 0.0100 [get_ports {scan_out[4]}]
set_load -pin_load 0.0100 [get_ports {scan_out[3]}]
set_load -pin_load 0.0100 [get_ports {scan_out[2]}]
set_load -pin_load 0.0100 [get_ports {scan_out[1]}]
set_load -pin_load 0.0100 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hresetn}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsel}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwrite}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_ready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_core_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_valid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {haddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hburst[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hburst[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hburst[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hprot[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hprot[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hprot[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hprot[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hsize[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {htrans[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {htrans[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hwdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[191]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[190]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[189]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[188]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[187]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[186]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[185]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[184]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[183]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[182]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[181]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[180]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[179]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[178]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[177]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[176]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[175]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[174]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[173]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[172]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[171]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[170]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[169]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[168]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[167]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[166]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[165]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[164]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[163]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[162]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[161]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[160]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[159]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[158]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[157]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[156]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[155]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[154]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[153]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[152]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[151]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[150]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[149]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[148]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[147]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[146]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[145]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[144]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[143]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[142]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[141]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[140]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[139]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[138]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[137]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[136]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[135]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[134]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[133]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[132]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[131]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[130]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[129]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[128]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[127]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[126]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[125]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[124]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[123]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[122]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[121]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[120]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[119]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[118]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[117]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[116]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[115]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[114]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[113]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[112]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[111]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[110]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[109]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[108]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[107]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[106]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[105]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[104]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[103]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[102]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[101]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[100]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[99]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[98]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[97]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[96]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[95]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[94]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[93]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[92]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[91]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[90]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[89]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[88]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[87]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[86]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[85]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[84]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[83]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[82]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[81]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[80]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[79]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[78]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[77]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[76]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[75]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[74]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[73]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[72]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[71]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[70]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[69]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[68]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[67]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[66]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[65]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[64]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[63]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[62]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[61]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[60]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[59]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[58]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[57]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[56]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[55]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[54]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[53]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[52]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[51]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[50]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[49]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[48]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[47]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[46]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[45]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[44]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[43]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[42]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[41]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[40]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[39]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[38]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[37]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[36]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[35]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[34]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[33]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[32]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {span_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_pins {u_buf0.u_coarse.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_coarse.u_macro/B_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_color0.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_color1.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_color2.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_depth0.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_depth0.u_macro/B_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_depth1.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_depth1.u_macro/B_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_depth2.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf0.u_depth2.u_macro/B_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_coarse.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_coarse.u_macro/B_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_color0.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_color1.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_color2.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_depth0.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_depth0.u_macro/B_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_depth1.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_depth1.u_macro/B_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_depth2.u_macro/A_MEN}]
set_case_analysis 0 [get_pins {u_buf1.u_depth2.u_macro/B_MEN}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
