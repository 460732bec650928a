# revision A, the layout of releases 1.0.1 and 1.1

# synthesis and floorplan
dict set settings netlist build/flow/1_synth.v
dict set settings flow_dir build/flow

# wire estimates after the platform's values
dict set settings wire_rc {}

# placement
dict set settings spares {}
dict set settings crossings {}
dict set settings late_cones {}

# back end
dict set settings backend_dir build/backend
dict set settings scan_port_buffers 0

# clock tree
dict set settings leaf_spread {}
dict set settings final_lead 0
dict set settings repair_test_nets 0
dict set settings cts_buffer_distance 400
dict set settings rebuffer_enables 0
dict set settings split_distance {}
dict set settings lead_target 0.34
dict set settings lead_fast_min 0.15
dict set settings cts_setup_margin 0.05
dict set settings cts_hold_margin 0.05
dict set settings rebuffer_chain {}
dict set settings enable_driver_distance {}

# routing
dict set settings crossing_limit {}
dict set settings route_design_margins {}
dict set settings antenna_rounds 1
dict set settings route_setup_margin 0.03
dict set settings route_hold_margin 0.03
dict set settings net_estimates {}
