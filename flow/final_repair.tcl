# revision B: last repair on the clock stage's database, on its corner parasitics
# after the clock balance rounds a sign-off check of electrical limits, slack and goals read
# one net over its capacitance limit at slow (fanout27568/X, 304.2 fF against 300 fF, on the
# routed database since the repair stage, whose repair estimated it below the limit) and
# hold at fast 0.029975 ns against the goal of 0.03 ns, since the rounds repair hold to
# exactly 0.03 ns. this stage repairs the electrical limits with revision B's margins after
# global routing and hold in every mode to 0.04 ns, moves spare cells that earlier
# legalizations took away from their cluster back to it, then routes the changed nets and
# extracts every corner
source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/eco_procs.tcl

set ::stage final_repair
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]
set spef_slow $::env(SPEF_PREFIX)_slow.spef
set spef_fast $::env(SPEF_PREFIX)_fast.spef
set hold_margin 0.04

read_db $db_in
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
record_layout
step_done "load"

set modes {func bist shift}
foreach mode $modes {
  load_mode $mode $spef_slow $spef_fast 0
  set before($mode) [mode_summary before $mode]
  puts "final_repair: before $mode: $before($mode)"
}
step_done "timing before"

start_reroute

# the pins over a capacitance or slew limit on the extraction go to a report, since the
# repair reads Steiner estimates; the summary after the new extraction counts what is left
load_mode func $spef_slow $spef_fast 0
report_check_types -max_slew -max_capacitance -violators > $::report_dir/before_violators.rpt
est::set_parasitics_src placement
repair_design {*}[setting route_design_margins]
step_done "repair_design"

foreach mode $modes {
  load_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin $hold_margin
  set mended [mend_hold]
  puts "final_repair: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
  step_done "repair_timing hold $mode"
}

# spare clusters
# the legalizations of the stages after placement moved one tie cell (spare_04_tie0) 31.9 um
# from the middle of its cluster, past the spare check's 30 um: a spare cell more than 25 um
# from the middle of its cluster goes back to that middle and is legalized with the changed
# cells, and its nets are routed again
set spare_clusters [dict create]
foreach inst [$::block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
    dict lappend spare_clusters $cluster $inst
  }
}
set regathered 0
dict for {cluster insts} $spare_clusters {
  set points [lmap inst $insts {center $inst}]
  set middle_x [mean [lmap point $points {lindex $point 0}]]
  set middle_y [mean [lmap point $points {lindex $point 1}]]
  foreach inst $insts point $points {
    lassign $point x y
    set gap [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$gap <= 25.0} continue
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$middle_x - [um [$master getWidth]] / 2.0}]] \
      [dbu [expr {$middle_y - [um [$master getHeight]] / 2.0}]]
    dict set ::movable [$inst getName] 1
    incr regathered
    puts [format "final_repair: %s %.1f um from the middle of spare cluster %s, moved back" [$inst getName] $gap $cluster]
  }
}
puts "final_repair: $regathered spare cells moved back to their cluster"

legalize_changed
step_done "detailed_placement"
finish_reroute
route_antennas
place_fill

write_layout $db_out $eco_dir
extract_corners $eco_dir/after
file copy -force $eco_dir/after_typ.spef $eco_dir/hilsa_zb.spef
step_done "write and extract"

foreach mode $modes {
  load_mode $mode $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
  set after($mode) [mode_summary after $mode]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::report_dir/after_$mode.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 >> $::report_dir/after_$mode.rpt
}
step_done "timing after"

foreach mode $modes {
  puts "final_repair: before $mode: $before($mode)"
}
foreach mode $modes {
  puts "final_repair: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "final_repair: times: [join $::step_times {, }]"
