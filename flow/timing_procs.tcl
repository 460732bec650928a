# timing queries on the loaded mode

# the timer's pin of a database pin, by its full name or by a pattern on it; the clock tree
# stage looks its pins up by pattern
proc sta_pin {iterm} {
  sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sta_pin_matched {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc nanoseconds {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc mean {values} {
  expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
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

# setup repair without rebuffer chains
# repair_timing can string dozens of single-load rebuffer cells on the side branch of a net
# that it isolates, and that branch then becomes the worst path with no move left to mend it.
# Chains of min_length cells or more are taken out, and the repair runs again with resizing
# and pin swaps alone, so that it cannot build them again.
proc rebuffer_chains {min_length} {
  set block [ord::get_db_block]
  set next {}
  set fed {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set chains {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match rebuffer* $name] || [dict exists $fed $name]} continue
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  return $chains
}

proc repair_setup {margin min_chain} {
  repair_timing -setup -setup_margin $margin -repair_tns 100
  if {![llength $min_chain]} return
  set chains [rebuffer_chains $min_chain]
  puts "repair: [llength $chains] rebuffer chains of $min_chain cells or more, lengths [lmap chain $chains {llength $chain}]"
  if {![llength $chains]} return
  remove_buffers {*}[concat {*}$chains]
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
}
