source flow/kit.tcl

# setup at slow and hold at fast in one mode, from placement estimates or from the
# extracted parasitics of the routed design
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $::env(DB)
set ::clock_tree_built [expr {$stage ne "scan"}]
read_constraints constraints/hilsa_zb_$mode.sdc
if {[info exists ::env(SPEF_SLOW)]} {
  read_spef -corner slow $::env(SPEF_SLOW)
  read_spef -corner fast $::env(SPEF_FAST)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set report [setting backend_dir]/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set summary [format "timing %s %s: setup WNS %.3f TNS %.3f at slow, hold WNS %.3f TNS %.3f at fast" $stage $mode \
  [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] [expr {$hold_wns * 1e9}] [expr {$hold_tns * 1e9}]]
set channel [open $report w]
puts $channel $summary
close $channel
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 >> $report
puts $summary
