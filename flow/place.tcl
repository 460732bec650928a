source flow/kit.tcl

read_db [setting flow_dir]/4_gplace.odb
read_constraints constraints/hilsa_zb_func.sdc
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design
global_connect

# legal placement
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

report_design_area
write_db [setting flow_dir]/5_place.odb
write_def [setting flow_dir]/5_place.def

# timing at slow and fast
estimate_parasitics -placement
set report [setting flow_dir]/reports/5_place_timing.rpt
report_tns -max > $report
report_checks -path_delay max -scenes slow -format slack_only >> $report
report_checks -path_delay min -scenes fast -format slack_only >> $report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 >> $report
puts [exec cat $report]
