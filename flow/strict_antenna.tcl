# strict antenna estimate on the routed database, for the nets that reach a macro pin
# the model follows the strict antenna check of the GDS (scripts/antenna): for each metal
# level k, the gate's cluster is what the net's wires, vias and pins join through Metal1 to
# level k alone. the level's ratio is the cluster's metal area on level k over the cluster's
# gate area, and it is zero when a diode or a cell output joins the cluster by level k. the
# gate's figure is the sum over the levels. a macro pin adds the metal inside the macro from its
# LEF (ANTENNAPARTIALMETALAREA per layer) and joins its gate (ANTENNAGATEAREA) at the layer that
# the LEF names there; a macro's output pin is a driver from the layer of its ANTENNADIFFAREA,
# and one without that figure counts as no driver. vias, via enclosures and the
# standard cells' own pin metal are left out, and overlapping wire pieces count twice
# (the check of the GDS counts each area once)

# per master and input pin, from the LEFs: gate area, the level at which the gate joins the pin,
# and the master's own metal per level (the SRAMs' LEFs give it, the cells' give none)
proc strict_lef_pins {} {
  set tech [[ord::get_db] getTech]
  set ::strict_pins [dict create]
  set ::strict_diff [dict create]
  set lefs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
  foreach macro $::sram_macros {
    lappend lefs $::sram_dir/lef/$macro.lef
  }
  foreach lef $lefs {
    set channel [open $lef]
    set master ""
    set pin ""
    set pins 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set master $name
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set pin $name
        set gate 0.0
        set join 0
        set diff 0
        set partial [dict create]
        continue
      }
      if {$pin eq ""} continue
      if {[regexp {ANTENNAPARTIALMETALAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        set level [[$tech findLayer $layer] getRoutingLevel]
        dict set partial $level [expr {[dict exists $partial $level] ? [dict get $partial $level] + $area : $area}]
      } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        set level [[$tech findLayer $layer] getRoutingLevel]
        set gate [expr {max($gate, $area)}]
        set join [expr {$join == 0 ? $level : min($join, $level)}]
      } elseif {[regexp {ANTENNADIFFAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        set level [[$tech findLayer $layer] getRoutingLevel]
        set diff [expr {$diff == 0 ? $level : min($diff, $level)}]
      } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        if {$diff > 0} {
          dict set ::strict_diff $master $pin $diff
        }
        if {$gate > 0} {
          dict set ::strict_pins $master $pin [list $gate [expr {max($join, 1)}] $partial]
          incr pins
        }
        set pin ""
      }
    }
    close $channel
    if {$pins == 0} {
      error "strict antenna: no pin with a gate area in $lef"
    }
  }
}

proc strict_touch {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc strict_find {i} {
  while {$::strict_parent($i) != $i} {
    set ::strict_parent($i) $::strict_parent($::strict_parent($i))
    set i $::strict_parent($i)
  }
  return $i
}

# figures of each gate pin on a net: a list of {ratio iterm}
proc strict_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  # elements: {low high box kind payload}
  # kind w: wire piece (area), v: via, d: diode or cell output, g: gate pin (iterm)
  set elements {}
  set pitr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $pitr begin $wire
  while {[$pitr getNextPath $path]} {
    while {[$pitr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend elements [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel] $box v 0]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
        set area [expr {([$shape xMax] - [$shape xMin]) * double([$shape yMax] - [$shape yMin]) / ($::dbu * $::dbu)}]
        lappend elements [list $level $level $box w $area]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set mterm [$iterm getMTerm]
    set level 99
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
          set level [expr {min($level, [$layer getRoutingLevel])}]
        }
      }
    }
    if {$level == 99} {
      error "strict antenna: no pin layer for [$inst getName]/[$mterm getName]"
    }
    set bbox [$iterm getBBox]
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {[$master isBlock] && [$mterm getIoType] eq "OUTPUT"} {
      # the macro's driver joins its pin at the layer of the pin's diffusion area
      if {[dict exists $::strict_diff [$master getName] [$mterm getName]]} {
        set join [expr {max($level, [dict get $::strict_diff [$master getName] [$mterm getName]])}]
        lappend elements [list $join $join $box d 0]
      }
    } elseif {[$master isBlock]} {
      if {[$mterm getIoType] ne "INPUT"} continue
      set name [$mterm getName]
      if {![dict exists $::strict_pins [$master getName] $name]} {
        error "strict antenna: no antenna figures for [$master getName] pin $name"
      }
      lappend elements [list $level $level $box g [list $iterm {*}[dict get $::strict_pins [$master getName] $name]]]
    } elseif {[is_diode $inst] || [$mterm getIoType] eq "OUTPUT"} {
      lappend elements [list $level $level $box d 0]
    } elseif {[$mterm getIoType] eq "INPUT"} {
      if {![dict exists $::strict_pins [$master getName] [$mterm getName]]} {
        error "strict antenna: no antenna figures for [$master getName] pin [$mterm getName]"
      }
      lappend elements [list $level $level $box g [list $iterm {*}[dict get $::strict_pins [$master getName] [$mterm getName]]]]
    }
  }
  set count [llength $elements]
  array unset ::strict_parent
  for {set i 0} {$i < $count} {incr i} {
    set ::strict_parent($i) $i
  }
  set sums [dict create]
  set gates {}
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $elements $i 3] eq "g"} {
      lappend gates $i
      dict set sums $i 0.0
    }
  }
  set added {}
  for {set level 1} {$level <= 7} {incr level} {
    # join the elements that reach this level
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $elements $i] low high box
      if {$high != $level} continue
      foreach j $added {
        lassign [lindex $elements $j] other_low other_high other_box
        if {($low <= $other_high && $other_low <= $high) && [strict_touch $box $other_box]} {
          set ::strict_parent([strict_find $i]) [strict_find $j]
        }
      }
      lappend added $i
    }
    # clusters on this level: metal, gate area, macro metal and whether a diffusion joins
    array unset metal
    array unset gate_area
    array unset diffusion
    foreach i $added {
      set root [strict_find $i]
      lassign [lindex $elements $i] low high box kind payload
      switch $kind {
        w {
          if {$high == $level} {
            set metal($root) [expr {[info exists metal($root)] ? $metal($root) + $payload : $payload}]
          }
        }
        d {
          set diffusion($root) 1
        }
        g {
          lassign $payload iterm area join partial
          if {$join <= $level} {
            set gate_area($root) [expr {[info exists gate_area($root)] ? $gate_area($root) + $area : $area}]
            if {[dict exists $partial $level]} {
              set extra [dict get $partial $level]
              set metal($root) [expr {[info exists metal($root)] ? $metal($root) + $extra : $extra}]
            }
          }
        }
      }
    }
    foreach i $gates {
      if {[lsearch -exact $added $i] < 0} continue
      lassign [lindex [lindex $elements $i] 4] iterm area join
      if {$join > $level} continue
      set root [strict_find $i]
      if {[info exists diffusion($root)] || ![info exists metal($root)] || $gate_area($root) <= 0} continue
      dict set sums $i [expr {[dict get $sums $i] + $metal($root) / $gate_area($root)}]
    }
  }
  set figures {}
  foreach i $gates {
    lappend figures [list [dict get $sums $i] [lindex [lindex $elements $i] 4 0]]
  }
  return $figures
}

# every gate pin on a net that reaches a macro pin, with its figure, the worst first
proc strict_scan {} {
  if {![info exists ::strict_pins]} {
    strict_lef_pins
  }
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set figures {}
  dict for {name net} $nets {
    lappend figures {*}[strict_net $net]
  }
  lsort -real -decreasing -index 0 $figures
}

proc strict_pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# a summary line and the pins over a figure
proc strict_report {tag figures limit} {
  set over [lmap entry $figures {expr {[lindex $entry 0] > $limit ? $entry : [continue]}}]
  set worst [expr {[llength $figures] ? [lindex $figures 0 0] : 0.0}]
  puts [format "%s: strict antenna estimate %s: %d gate pins on %s, worst %.1f, %d over %.0f" \
    $::stage $tag [llength $figures] "macro nets" $worst [llength $over] $limit]
  foreach entry [lrange $figures 0 9] {
    lassign $entry ratio iterm
    puts [format "%s:   %.1f %s (%s)" $::stage $ratio [strict_pin_name $iterm] [[$iterm getNet] getName]]
  }
  return $over
}
