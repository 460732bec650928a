# edits of a routed database and the incremental route of the changed nets; ::stage names
# the stage in messages, and ::block and ::report_dir are set by the stage

# step times
set ::step_start [clock seconds]
set ::step_times {}
proc step_done {name} {
  set seconds [expr {[clock seconds] - $::step_start}]
  lappend ::step_times "$name $seconds s"
  puts "$::stage: $name took $seconds s"
  set ::step_start [clock seconds]
}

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

# layout before the edits
proc record_layout {} {
  set ::cells_before [dict create]
  foreach inst [$::block getInsts] {
    dict set ::cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::pins_before [dict create]
  foreach net [signal_nets] {
    dict set ::pins_before [$net getName] [net_pins $net]
  }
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

# one mode at a time
# clear_sta drops the last mode's constraints together with every parasitic, so the SPEF is read
# again and the nets that the repairs changed, which the SPEF describes wrongly, are estimated anew
proc load_mode {mode spef_slow spef_fast {estimate_changed 1}} {
  sta::clear_sta
  # the sign-off helper refuses a second referenced input delay on a port, and it keeps its
  # list across sessions of constraints, so the list is emptied for each mode
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  read_constraints constraints/hilsa_zb_$mode.sdc
  set_max_fanout 8 [current_design]
  read_spef -corner slow $spef_slow
  read_spef -corner fast $spef_fast
  est::set_parasitics_src detailed_routing
  if {$estimate_changed} {
    foreach net [changed_nets] {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "$::stage: net [$net getName] not found in the timer"
      }
      est::estimate_parasitic_net $sta_net
    }
  }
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
  set fanout_pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> section]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line]} {
      if {$section eq ""} {
        error "$::stage: $report has a violation outside any section"
      }
      if {$section ne "fanout"} {
        dict incr counts $section
      } elseif {[regexp {^(\S+)\s+([0-9.]+)\s} $line -> name limit]} {
        lappend fanout_pins $name $limit
      } else {
        error "$::stage: $report has a fanout line that does not parse: $line"
      }
    }
  }
  close $channel
  dict set counts fanout [fanout_over $fanout_pins]
  return [format "setup %s / %s ns, hold %s / %s ns (slow / fast), slew %d, cap %d, fanout %d" {*}$times \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

# the timer counts the antenna diodes on a net as loads and the sign-off does not, so a pin
# that the timer reports over its fanout limit counts only with more loads than the limit
# besides its diodes, output ports included
proc fanout_over {pins} {
  if {![llength $pins]} {
    return 0
  }
  set limits [dict create]
  foreach {name limit} $pins {
    dict set limits $name $limit
  }
  set nets [dict create]
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
      if {[dict exists $limits $name]} {
        dict set nets $name [$iterm getNet]
      }
    }
  }
  set over 0
  dict for {name limit} $limits {
    if {[dict exists $nets $name]} {
      set net [dict get $nets $name]
    } elseif {[set port [$::block findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } else {
      error "$::stage: pin $name of the fanout report not found"
    }
    set ports [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
    if {[fanout $net] + $ports > $limit} {
      incr over
    }
  }
  return $over
}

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

# incremental routing
# the same layers and derating as the first route
proc start_reroute {} {
  remove_fillers
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.50
  set_global_routing_layer_adjustment Metal3 0.35
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
}

# legalize new and resized cells only
# the repairs legalize as they go and can shift untouched cells, which are put back and locked
proc legalize_changed {} {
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
      if {[dict exists $::movable $name]} {
        continue
      }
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
  puts "$::stage: $restored untouched cells put back in place"
}
set ::movable [dict create]

# reroute the changed nets
proc finish_reroute {} {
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
  puts "$::stage: [llength $rerouted] nets to reroute, $new_cells cells added"
  global_route -end_incremental -congestion_report_file $::report_dir/$::stage\_congestion.rpt
  step_done "global_route"

  detailed_route -output_drc $::report_dir/$::stage\_drc.rpt -output_maze $::report_dir/$::stage\_maze.log -verbose 1
  set ::drc_count [detailed_route_num_drvs]
  step_done "detailed_route"
}

# antennas
# diodes on the routed nets, with a fresh detailed route after each round
proc route_antennas {} {
  set ::antenna_count [check_antennas -report_file $::report_dir/$::stage\_antennas.rpt]
  for {set round 1} {$::antenna_count > 0 && $round <= 3} {incr round} {
    repair_antennas sg13g2_antennanp -diode_only -iterations 1
    global_connect
    detailed_route -output_drc $::report_dir/$::stage\_drc.rpt -verbose 1
    set ::drc_count [detailed_route_num_drvs]
    set ::antenna_count [check_antennas -report_file $::report_dir/$::stage\_antennas.rpt]
    step_done "antenna round $round"
  }
}

# fill cells
# plain fill only, as in the first route
proc place_fill {} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  step_done "fill"
}

# database, DEF and netlists
# the database and the DEF are written before extraction, which drops the router's patches
proc write_layout {db_out views_dir} {
  write_db $db_out
  write_def $views_dir/hilsa_zb.def
  write_verilog $views_dir/hilsa_zb.v
  write_verilog -include_pwr_gnd $views_dir/hilsa_zb_power.v
}
