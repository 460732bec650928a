# crossings of the set 1 depth strip
# the registers ahead of the set 1 coarse macro's port B sit beside its pins, south of the
# depth strip, and their inputs come from the fine walk and the readout north of it; the
# strip blocks Metal2 to Metal4 and the macro grid takes Metal5, so each such net goes
# through a gap of the strip on a buffer placed there

proc strip_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {![llength $boxes]} {
    error "crossing: no macro matches $pattern"
  }
  lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $boxes
}

# registers that drive the port's pins, through any buffers on the way
proc port_registers {macro_name pin_pattern} {
  set macro [[ord::get_db_block] findInst $macro_name]
  if {$macro eq "NULL"} {
    error "crossing: no instance $macro_name"
  }
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![regexp "^($pin_pattern)" [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {[$inst findITerm D] ne "NULL"} {
        if {$inst ni $registers} {
          lappend registers $inst
        }
        break
      }
      if {![is_repeater $inst]} break
      set net [[lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    }
  }
  return $registers
}

proc plan_crossings {macro_name pin_pattern strip_pattern buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [strip_boxes $strip_pattern]
  set strip_bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set strip_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]

  # gaps between the macros of the strip, and past its two ends beyond the halo
  set gaps [list [expr {[[lindex $boxes 0] xMin] - 30 * $dbu}]]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lappend gaps [expr {([[lindex $boxes [expr {$index - 1}]] xMax] + [[lindex $boxes $index] xMin]) / 2}]
  }
  lappend gaps [expr {[[lindex $boxes end] xMax] + 30 * $dbu}]

  set crossings {}
  foreach register [port_registers $macro_name $pin_pattern] {
    set input [$register findITerm D]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lassign [center_dbu [$driver getInst]] driver_x driver_y
    lassign [center_dbu $register] register_x register_y
    set north [expr {$driver_y > $strip_top}]
    set south [expr {$register_y < $strip_bottom}]
    if {!($north && $south) && !($driver_y < $strip_bottom && $register_y > $strip_top)} continue
    set best ""
    foreach gap $gaps {
      set detour [expr {abs($driver_x - $gap) + abs($register_x - $gap)}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $gap]
      }
    }
    lappend crossings [list [lindex $best 1] $net $input]
  }
  if {![llength $crossings]} {
    puts "crossing: no input of $macro_name's $pin_pattern registers crosses the strip"
    return 0
  }

  # one buffer a net in its gap, spread over the strip's height
  set count [llength $crossings]
  set index 0
  foreach crossing [lsort -integer -index 0 $crossings] {
    lassign $crossing gap net input
    set y [expr {$strip_bottom + ($strip_top - $strip_bottom) * ($index + 0.5) / $count}]
    set name crossing_$index
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [[$input getInst] getName]/D] -buffer_name $name -net_name ${name}_net \
      -location [list [expr {$gap / double($dbu)}] [expr {$y / double($dbu)}]]
    puts [format "crossing: %-40s through the gap at x %.1f um" [$net getName] [expr {$gap / double($dbu)}]]
    incr index
  }
  puts "crossing: $count nets of $macro_name cross the strip, each on a $buffer_cell in a gap"
  return $count
}

# late input cones
# a gate enable that a late input port decides is pulled next to that port, since the
# placer sets the cone beside its early state inputs, across the core from the port
proc cone_cells {start_net end_net depth} {
  set forward {}
  set frontier [list $start_net]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $forward $inst]} continue
        dict set forward $inst 1
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  set cone {}
  set frontier [list $end_net]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {![dict exists $forward $inst] || [dict exists $cone $inst]} continue
      dict set cone $inst 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  dict keys $cone
}

proc pull_cone {port endpoint pin inward} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  set inst [$block findInst $endpoint]
  if {$bterm eq "NULL" || $inst eq "NULL"} {
    error "cone: no port $port or no instance $endpoint"
  }
  set cells [cone_cells [$bterm getNet] [[$inst findITerm $pin] getNet] 16]
  if {![llength $cells]} {
    error "cone: no path from $port to $endpoint/$pin"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {$x > ([$die xMin] + [$die xMax]) / 2 ? $x - $inward * $dbu : $x + $inward * $dbu}]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts [format "cone: %d cells from %s to %s/%s moved to %.0f %.0f um" [llength $cells] $port $endpoint $pin \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
