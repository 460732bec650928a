# database queries and edits on the block of ::block, with ::dbu its units per micron

# geometry in microns
proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc point_um {location} {
  lmap value $location {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center_dbu {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# pins of nets and cells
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

# loads without the antenna diodes, as the sign-off counts fanout, and every input pin
proc fanout {net} {
  llength [lmap iterm [loads_of $net] {expr {[is_diode [$iterm getInst]] ? [continue] : $iterm}}]
}

proc load_count {net} {
  llength [loads_of $net]
}

# kinds of cells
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

# edits
# a moved cell is named in ::movable, so that legalizing keeps it where it went
proc move_inst {inst location} {
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  dict set ::movable [$inst getName] 1
}

# a buffer taken out, its loads back on its input net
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
