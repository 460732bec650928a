source flow/kit.tcl

# hold in the test modes
# the functional run leaves the scan paths and the BIST ports untimed, so each of those
# modes gets its own hold repair on the database that the previous one wrote
set mode $::env(MODE)
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_constraints constraints/hilsa_zb_$mode.sdc
estimate_parasitics -placement

repair_timing -hold -hold_margin [setting cts_hold_margin]
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns -min
write_db $::env(DB_OUT)
