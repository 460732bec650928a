# revision B, the all-layer layout of release 2.0
source flow/spare_procs.tcl
source flow/db_procs.tcl
source flow/crossing_procs.tcl
source flow/crossing_checks.tcl
source scripts/wire_fit/net_estimates.tcl

# synthesis and floorplan
# the patched copy's netlist, the same one that the depth-test ECO is proved against
dict set settings netlist build/b/flow/1_synth.v
dict set settings flow_dir build/b/flow

# wire estimates
# fitted to the kit's extraction of revision A's routed database (runs/wire_calibration.rst),
# and scaled to slow and fast by the factors of the corner parasitics; the single signal
# value is the one at which nine long nets in ten are estimated at 0.8 of their load or more
dict set settings wire_rc {
  {set_layer_rc -corner slow -layer Metal2 -resistance 4.514E-04 -capacitance 1.743E-04}
  {set_layer_rc -corner slow -layer Metal3 -resistance 4.568E-04 -capacitance 1.941E-04}
  {set_layer_rc -corner slow -layer Metal4 -resistance 4.514E-04 -capacitance 1.698E-04}
  {set_layer_rc -corner slow -layer Metal5 -resistance 4.541E-04 -capacitance 1.648E-04}
  {set_layer_rc -corner slow -via Via1 -resistance 2.077E-02}
  {set_layer_rc -corner slow -via Via2 -resistance 2.079E-02}
  {set_layer_rc -corner slow -via Via3 -resistance 2.079E-02}
  {set_layer_rc -corner slow -via Via4 -resistance 2.095E-02}
  {set_wire_rc -corner slow -signal -resistance 1.776E-03 -capacitance 2.340E-04}
  {set_wire_rc -corner slow -clock -resistance 1.512E-03 -capacitance 1.924E-04}
  {set_layer_rc -corner fast -layer Metal2 -resistance 4.209E-04 -capacitance 1.352E-04}
  {set_layer_rc -corner fast -layer Metal3 -resistance 4.259E-04 -capacitance 1.505E-04}
  {set_layer_rc -corner fast -layer Metal4 -resistance 4.209E-04 -capacitance 1.317E-04}
  {set_layer_rc -corner fast -layer Metal5 -resistance 4.234E-04 -capacitance 1.278E-04}
  {set_layer_rc -corner fast -via Via1 -resistance 1.936E-02}
  {set_layer_rc -corner fast -via Via2 -resistance 1.939E-02}
  {set_layer_rc -corner fast -via Via3 -resistance 1.938E-02}
  {set_layer_rc -corner fast -via Via4 -resistance 1.953E-02}
  {set_wire_rc -corner fast -signal -resistance 1.656E-03 -capacitance 1.815E-04}
  {set_wire_rc -corner fast -clock -resistance 1.410E-03 -capacitance 1.492E-04}
}

# placement
# a grid of at most 280 by 220 um over the rows, with extra clusters where the central
# channel holds the most logic and in the AHB corner under the west column
dict set settings spares {280 220 {{600 920} {880 920} {1720 700} {1720 920} {2000 700} {2280 920} {300 210}}}

# the registers ahead of the set 1 coarse macro's port B take their inputs across the set 1
# depth strip, each through a buffer in the strip's nearest gap
dict set settings crossings {u_buf1.u_coarse.u_macro {B_ADDR|B_DIN|B_BM|B_MEN|B_WEN|B_REN} u_buf1.u_depth?.u_macro sg13g2_buf_4}

# pix_ready arrives 4.35 ns into the cycle and decides the readout gate's enable, whose
# cone the placer sets beside the readout's state in the west; it goes beside the east pins
dict set settings late_cones {{pix_ready u_readout.u_gate.u_cell GATE 200}}

# back end
dict set settings backend_dir build/b/backend
dict set settings scan_port_buffers 1

# clock tree
dict set settings leaf_spread 0.12
dict set settings final_lead 1
dict set settings repair_test_nets 1
dict set settings cts_buffer_distance 400
dict set settings rebuffer_enables 1
dict set settings split_distance 600
dict set settings lead_target 0.30
dict set settings lead_fast_min 0.03
dict set settings cts_setup_margin 0.05
dict set settings cts_hold_margin 0.05
dict set settings rebuffer_chain {}
dict set settings enable_driver_distance {}

# routing
dict set settings crossing_limit 1.25
dict set settings route_design_margins {-slew_margin 30 -cap_margin 30}
dict set settings antenna_rounds 3
dict set settings route_setup_margin 0.15
dict set settings route_hold_margin 0.10
dict set settings net_estimates net_estimates.csv
