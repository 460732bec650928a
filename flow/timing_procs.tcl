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
