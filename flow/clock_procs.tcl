# clock networks and clock arrivals

# latest rising clock arrival at a timer pin at one corner, in ns, or nothing when no
# propagated clock reaches the pin
proc latest_clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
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
  return $latest
}

# the same at a database pin, found by full name unless another lookup is given
proc clock_arrival {iterm corner {lookup sta_pin}} {
  latest_clock_arrival [$lookup $iterm] $corner
}

# the same, with the timer's late arrival at slow where no propagated clock is found, and
# an error where none is found at all
proc clock_arrival_strict {iterm corner} {
  set latest [clock_arrival $iterm $corner]
  if {$latest eq "" && $corner eq "slow"} {
    set latest [expr {[get_property [sta_pin $iterm] arrival_max_rise] * 1.0}]
  }
  if {$latest eq ""} {
    error "$::stage: no $corner clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $latest
}

proc mean_arrival {iterms corner {lookup sta_pin}} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [clock_arrival $iterm $corner $lookup]}]
  }
  expr {$sum / [llength $iterms]}
}

proc times_of {iterms corner} {
  lmap iterm $iterms {clock_arrival_strict $iterm $corner}
}

# nets of the clock networks, through buffers and gates
proc clock_nets {} {
  set nets [dict create]
  set queue {}
  foreach port {clk_core hclk} {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set nets [$net getName] $net
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst] || [is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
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
