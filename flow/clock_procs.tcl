# procedures of the clock balance stage: geometry, clock tree walks and arrivals on a
# routed database; they repeat those of the final ECO stage, which keeps its own copies so
# that its cached rounds stay valid

# parasitics by corner
# adjust_rc scales the nominal extraction, not the last scaled one, so fast takes its own
# factors
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  adjust_rc -res_factor 1.035 -cc_factor 1.107 -gndc_factor 1.141
  write_spef ${prefix}_slow.spef
  adjust_rc -res_factor 0.965 -cc_factor 0.886 -gndc_factor 0.864
  write_spef ${prefix}_fast.spef
}

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

# the tree builder's dummy loads have no net on their output
proc is_dummy {inst} {
  set output [output_of $inst]
  expr {[is_repeater $inst] && ($output eq "" || [$output getNet] eq "NULL")}
}

proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![is_gate $inst] && ![$master isBlock]}
}

proc estimate_nets {nets} {
  est::set_parasitics_src placement
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  est::set_parasitics_src detailed_routing
}

proc middle {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc worst_slew {iterms} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach iterm $iterms {
    set slew [get_property [sta_pin $iterm] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc remove_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach iterm [loads_of $output_net] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return $input_net
}

proc move_inst {inst location} {
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  dict set ::movable [$inst getName] 1
}

proc fanout {net} {
  llength [lmap iterm [loads_of $net] {expr {[is_diode [$iterm getInst]] ? [continue] : $iterm}}]
}

# latest rising clock arrival at a pin at one corner, in ns
proc arrival {iterm corner} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq "" && $corner eq "slow"} {
    set latest [expr {[get_property [sta_pin $iterm] arrival_max_rise] * 1.0}]
  }
  if {$latest eq ""} {
    error "$::stage: no $corner clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $latest
}

# the clk_core tree below its port: for each repeater its gate and its driver, for each
# clock gate the flops and macro clock pins below it, and for each leaf buffer its flops
proc walk_tree {} {
  set ::tree_gate [dict create]
  set ::gate_flops [dict create]
  set ::gate_macros [dict create]
  set ::leaf_flops [dict create]
  set queue [list [list [[$::block findBTerm clk_core] getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    set driver [driver_of $net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[is_diode $inst] || [is_dummy $inst]} {
        continue
      } elseif {[is_repeater $inst]} {
        dict set ::tree_gate [$inst getName] $gate
        lappend queue [list [[output_of $inst] getNet] $gate]
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend ::gate_macros $gate $iterm
      } elseif {[is_flop $inst]} {
        dict lappend ::gate_flops $gate $iterm
        if {$driver ne "" && [is_repeater [$driver getInst]]} {
          dict lappend ::leaf_flops [[$driver getInst] getName] $iterm
        }
      }
    }
  }
}

# a leaf buffer drives flops and dummy loads only
proc is_leaf {inst} {
  set net [[output_of $inst] getNet]
  foreach iterm [loads_of $net] {
    set load [$iterm getInst]
    if {!([is_flop $load] || [is_dummy $load] || [is_diode $load])} {
      return 0
    }
  }
  dict exists $::leaf_flops [$inst getName]
}

proc times_of {iterms corner} {
  lmap iterm $iterms {arrival $iterm $corner}
}

proc mean {values} {
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# setup slack at the outputs of a set of flops, the room they have to launch later
proc launch_room {iterms} {
  set room 10.0
  foreach iterm $iterms {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set room [expr {min($room, [get_property [sta_pin $output] slack_max])}]
      }
    }
  }
  return $room
}

# setup slack at the data inputs of a set of flops, the room they have to capture earlier
proc capture_room {iterms} {
  set room 10.0
  foreach iterm $iterms {
    foreach input [[$iterm getInst] getITerms] {
      if {[[$input getMTerm] getName] eq "D" && [$input getNet] ne "NULL"} {
        set slack [get_property [sta_pin $input] slack_max]
        if {$slack ne "INF"} {
          set room [expr {min($room, $slack)}]
        }
      }
    }
  }
  return $room
}
