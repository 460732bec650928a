source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/eco_procs.tcl

set ::stage eco
set db_in $::env(DB_IN)
set spef_in $::env(SPEF_IN)
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : $spef_in}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : $spef_in}]
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]

read_db $db_in
set ::block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
record_layout
step_done "load"

set modes {func bist shift}
foreach mode $modes {
  load_mode $mode $spef_slow $spef_fast 0
  set before($mode) [mode_summary before $mode]
  puts "eco: before $mode: $before($mode)"
}
set antennas_before [check_antennas -report_file $::report_dir/before_antennas.rpt]
step_done "timing before"

start_reroute

# electrical limits in the functional mode
# the slew and capacitance margins cover the sign-off extraction, which takes 12% more
# capacitance than the nominal rules and the kit's via resistance
# the global routes read back from the database miss pins of some nets, so repair_design
# buffers on Steiner trees (RSZ-0074 otherwise), and setup is left alone, since sizing a cell
# on those routes stops the incremental router (GRT-0703)
load_mode func $spef_slow $spef_fast
est::set_parasitics_src placement
repair_design -slew_margin 20 -cap_margin 15
step_done "repair_design"

# hold in every mode
# each mode is read again with the routed parasitics, since repair_design left the
# placement estimates in place
foreach mode $modes {
  load_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin 0.03
  set mended [mend_hold]
  puts "eco: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
  step_done "repair_timing hold $mode"
}

legalize_changed
step_done "detailed_placement"
finish_reroute
route_antennas
place_fill

write_layout $db_out $eco_dir
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/hilsa_zb.spef
step_done "write and extract"

# timing from the new extraction
foreach mode $modes {
  load_mode $mode $eco_dir/hilsa_zb.spef $eco_dir/hilsa_zb.spef 0
  set after($mode) [mode_summary after $mode]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::report_dir/after_$mode.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 >> $::report_dir/after_$mode.rpt
}
step_done "timing after"

foreach mode $modes {
  puts "eco: before $mode: $before($mode), antennas $antennas_before"
}
foreach mode $modes {
  puts "eco: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "eco: times: [join $::step_times {, }]"
