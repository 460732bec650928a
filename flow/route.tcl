source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl

read_db [setting backend_dir]/cts.odb
set ::clock_tree_built 1
read_constraints constraints/hilsa_zb_func.sdc
file mkdir [setting backend_dir]/reports

# global route
# signals and clocks stay on Metal2 to Metal5; the lower layers are derated most, since the
# cell pins crowd Metal2 and the macro pins and straps crowd Metal3 and Metal4 in the channels
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route -congestion_iterations 50 -congestion_report_file [setting backend_dir]/reports/route_congestion.rpt -verbose
if {[llength [setting crossing_limit]]} {
  check_crossings [setting crossing_limit] [setting backend_dir]/reports/route_crossings.rpt
}
estimate_parasitics -global_routing
puts "route: global route, setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"

# repair with wire estimates from the routes
if {[setting repair_test_nets]} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design {*}[setting route_design_margins]
if {[setting repair_test_nets]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_setup [setting route_setup_margin] [setting rebuffer_chain]
repair_timing -hold -hold_margin [setting route_hold_margin]
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file [setting backend_dir]/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: after repair, setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
if {[llength [setting net_estimates]]} {
  write_net_estimates [setting backend_dir]/[setting net_estimates]
}

# fill cells
# plain fill only, since the kit's decap cells break M1.b beside other cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# detailed route
detailed_route -output_drc [setting backend_dir]/reports/route_drc.rpt -output_maze [setting backend_dir]/reports/route_maze.log \
  -verbose 1

write_db [setting backend_dir]/route_detailed.odb

# antennas that the detailed routes break
# rounds of diodes on the routed nets, since a repair on the global routes ran for over
# 13 minutes without an end
for {set round 0} {$round < [setting antenna_rounds] &&
    [check_antennas -report_file [setting backend_dir]/reports/route_antennas.rpt]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -diode_only -iterations 1
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc [setting backend_dir]/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file [setting backend_dir]/reports/route_antennas.rpt
global_connect

# routed database and its parasitics, for the repair stage
write_db [setting backend_dir]/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [setting backend_dir]/routed.spef
report_design_area
