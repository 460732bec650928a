source flow/kit.tcl

set db_in $::env(DB_IN)
set spef_in $::env(SPEF_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir [file dirname $db_out]

# step times
set ::step_start [clock seconds]
set ::step_times {}
proc step_done {name} {
  set seconds [expr {[clock seconds] - $::step_start}]
  lappend ::step_times "$name $seconds s"
  puts "eco: $name took $seconds s"
  set ::step_start [clock seconds]
}

read_db $db_in
set ::block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]

# layout before the repairs
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set ::cells_before [dict create]
foreach inst [$::block getInsts] {
  dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set ::pins_before [dict create]
foreach net [signal_nets] {
  dict set ::pins_before [$net getName] [net_pins $net]
}

# nets that are new, lost or gained a pin, or reach a cell that is new, resized or moved
proc changed_nets {} {
  set changed [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::cells_before $name] && [dict get $::cells_before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return [dict values $changed]
}
step_done "load"

# one mode at a time
# clear_sta drops the last mode's constraints together with every parasitic, so the SPEF is read
# again and the nets that the repairs changed, which the SPEF describes wrongly, are estimated anew
proc load_mode {mode spef {estimate_changed 1}} {
  sta::clear_sta
  # the sign-off helper refuses a second referenced input delay on a port, and it keeps its
  # list across sessions of constraints, so the list is emptied for each mode
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_constraints constraints/hilsa_zb_$mode.sdc
  set_max_fanout 8 [current_design]
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  est::set_parasitics_src detailed_routing
  if {$estimate_changed} {
    foreach net [changed_nets] {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "eco: net [$net getName] not found in the timer"
      }
      est::estimate_parasitic_net $sta_net
    }
  }
}

proc nanoseconds {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# setup and hold at each corner, then the electrical violations
proc mode_summary {tag mode} {
  set times {}
  foreach side {max min} {
    foreach scene {slow fast} {
      lappend times [nanoseconds [sta::worst_slack_scene [get_scenes $scene] $side]]
    }
  }
  set report $::report_dir/${tag}_electrical_$mode.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$section eq ""} {
        error "eco: $report has a violation outside any section"
      }
      dict incr counts $section
    }
  }
  close $channel
  return [format "setup %s / %s ns, hold %s / %s ns (slow / fast), slew %d, cap %d, fanout %d" {*}$times \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

set modes {func bist shift}
foreach mode $modes {
  load_mode $mode $spef_in 0
  set before($mode) [mode_summary before $mode]
  puts "eco: before $mode: $before($mode)"
}
set antennas_before [check_antennas -report_file $report_dir/before_antennas.rpt]
step_done "timing before"

# incremental routing
# the same layers and derating as the first route
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# hold endpoints that repair_timing leaves
# a delay cell goes in front of each such pin where setup has room for it
proc mend_hold {} {
  set mended 0
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
    if {[get_property $pin slack_max] > 1.0} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin]
      incr mended
    }
  }
  return $mended
}

# electrical limits in the functional mode
# the slew and capacitance margins cover the sign-off extraction, which takes 12% more
# capacitance than the nominal rules and the kit's via resistance
# the global routes read back from the database miss pins of some nets, so repair_design
# buffers on Steiner trees (RSZ-0074 otherwise), and setup is left alone, since sizing a cell
# on those routes stops the incremental router (GRT-0703)
load_mode func $spef_in
est::set_parasitics_src placement
repair_design -slew_margin 20 -cap_margin 15
step_done "repair_design"

# hold in every mode
# each mode is read again with the routed parasitics, since repair_design left the
# placement estimates in place
foreach mode $modes {
  load_mode $mode $spef_in
  repair_timing -hold -hold_margin 0.03
  set mended [mend_hold]
  puts "eco: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
  step_done "repair_timing hold $mode"
}

# legalize new and resized cells only
# the repairs legalize as they go and can shift untouched cells, which are put back and locked
set restored 0
set locked {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $::cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $::cells_before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    continue
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# the padding is for the cells that move, and the rest were never placed with it
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect
puts "eco: $restored untouched cells put back in place"
step_done "detailed_placement"

# reroute the changed nets
set rerouted [changed_nets]
foreach net $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set new_cells 0
foreach inst [$::block getInsts] {
  if {![dict exists $::cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts "eco: [llength $rerouted] nets to reroute, $new_cells cells added"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
step_done "global_route"

detailed_route -output_drc $report_dir/eco_drc.rpt -output_maze $report_dir/eco_maze.log -verbose 1
set drc_count [detailed_route_num_drvs]
step_done "detailed_route"

# antennas
# diodes on the routed nets, with a fresh detailed route after each round
set antenna_count [check_antennas -report_file $report_dir/eco_antennas.rpt]
for {set round 1} {$antenna_count > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -diode_only -iterations 1
  global_connect
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set drc_count [detailed_route_num_drvs]
  set antenna_count [check_antennas -report_file $report_dir/eco_antennas.rpt]
  step_done "antenna round $round"
}

# fill cells
# plain fill only, as in the first route
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
step_done "fill"

# final views
# the database and the DEF are written before extraction, which drops the router's patches
write_db $db_out
write_def $eco_dir/hilsa_zb.def
write_verilog $eco_dir/hilsa_zb.v
write_verilog -include_pwr_gnd $eco_dir/hilsa_zb_power.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/hilsa_zb.spef
step_done "write and extract"

# timing from the new extraction
foreach mode $modes {
  load_mode $mode $eco_dir/hilsa_zb.spef 0
  set after($mode) [mode_summary after $mode]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $report_dir/after_$mode.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 >> $report_dir/after_$mode.rpt
}
step_done "timing after"

foreach mode $modes {
  puts "eco: before $mode: $before($mode), antennas $antennas_before"
}
foreach mode $modes {
  puts "eco: after $mode: $after($mode), antennas $antenna_count, drc $drc_count"
}
puts "eco: times: [join $::step_times {, }]"
