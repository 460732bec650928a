# cells of a cluster by kind, in the order they are tied and laid out
set spare_kit {
  flop  sg13g2_sdfrbpq_1
  mux2  sg13g2_mux2_1
  xnor2 sg13g2_xnor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  inv   sg13g2_inv_1
  buf   sg13g2_buf_2
}
# every input is tied low, the flop's reset among them, so the flop holds 0 and no spare
# output is unknown in simulation; the Liberty's fanout limit of 8 holds for tie nets too
set spare_tie sg13g2_tielo
set spare_tie_fanout 8

proc spare_inputs {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    lappend names [$mterm getName]
  }
  return $names
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# interval lists, each a sorted list of {low high}
proc spare_subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$high <= $a || $low >= $b} {
      lappend result $interval
      continue
    }
    if {$low > $a} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

proc spare_intersect {first second} {
  set result {}
  foreach interval $first {
    lassign $interval a b
    foreach other $second {
      lassign $other c d
      set low [expr {max($a, $c)}]
      set high [expr {min($b, $d)}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# free spans of the rows in dbu, by the rows' lower edge
# free means clear of placement blockages and of macros with their halos; the site and
# the rows' orientations and origins are kept for the placement of the clusters
proc spare_rows {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
      set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $grow left bottom right top
    lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }

  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set ::spare_site_width [$site getWidth]
    set ::spare_row_height [$site getHeight]
    set y [$box yMin]
    dict lappend spans $y [list [$box xMin] [$box xMax]]
    dict set ::spare_row_orient $y [$row getOrient]
    dict set ::spare_row_x0 $y [lindex [$row getOrigin] 0]
  }
  if {![dict size $spans]} {
    error "spares: the block has no rows"
  }
  foreach y [dict keys $spans] {
    set free {}
    foreach span [lsort -integer -index 0 [dict get $spans $y]] {
      if {[llength $free] && [lindex $span 0] <= [lindex $free end 1]} {
        lset free end 1 [expr {max([lindex $free end 1], [lindex $span 1])}]
      } else {
        lappend free $span
      }
    }
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if {$y0 < $y + $::spare_row_height && $y1 > $y} {
        set free [spare_subtract $free $x0 $x1]
      }
    }
    dict set spans $y $free
  }
  return $spans
}

# spots for a cluster
# runs of row_count rows that share a free span of at least width, as {y_low x_low x_high}
# with x_low and x_high on the site grid
proc spare_spots {spans width row_count} {
  set height $::spare_row_height
  set spots {}
  set site $::spare_site_width
  foreach y [lsort -integer [dict keys $spans]] {
    set free [dict get $spans $y]
    for {set k 1} {$k < $row_count && [llength $free]} {incr k} {
      set above [expr {$y + $k * $height}]
      if {![dict exists $spans $above]} {
        set free {}
        break
      }
      set free [spare_intersect $free [dict get $spans $above]]
    }
    set x0 [dict get $::spare_row_x0 $y]
    foreach interval $free {
      lassign $interval low high
      set low [expr {$x0 + int(ceil(($low - $x0) / double($site))) * $site}]
      set high [expr {$x0 + int(floor(($high - $x0) / double($site))) * $site}]
      if {$high - $low >= $width} {
        lappend spots [list $y $low $high]
      }
    }
  }
  return $spots
}

# nearest spot to a point, as {distance x_low y_low} with the cluster's lower left corner in dbu
proc spare_nearest {spots x y width row_count} {
  set best ""
  set half_height [expr {$row_count * $::spare_row_height / 2.0}]
  foreach spot $spots {
    lassign $spot y_low low high
    set center_x [expr {min(max($x, $low + $width / 2.0), $high - $width / 2.0)}]
    set distance [expr {hypot($center_x - $x, $y_low + $half_height - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $center_x $y_low $low $high]
    }
  }
  lassign $best distance center_x y_low low high
  set site $::spare_site_width
  set x0 [dict get $::spare_row_x0 $y_low]
  set x_low [expr {$x0 + round(($center_x - $width / 2.0 - $x0) / double($site)) * $site}]
  set x_low [expr {min(max($x_low, $low), $high - $width)}]
  list $distance $x_low $y_low
}

# cluster layout
# one row for each tie cell and the pins it holds, with two sites between cells, which
# is what the placement padding asks for
proc spare_layout {} {
  set site $::spare_site_width
  set tie_width [[spare_master $::spare_tie] getWidth]
  set groups {}
  set group {}
  set pins 0
  foreach {kind name} $::spare_kit {
    set master [spare_master $name]
    set count [llength [spare_inputs $master]]
    if {$count > $::spare_tie_fanout} {
      error "spares: $name has more inputs than a tie cell may drive"
    }
    if {$pins + $count > $::spare_tie_fanout} {
      lappend groups $group
      set group {}
      set pins 0
    }
    lappend group $kind
    incr pins $count
  }
  lappend groups $group

  set layout {}
  set width 0
  set row 0
  foreach group $groups {
    set x [expr {$tie_width + 2 * $site}]
    lappend layout [list tie$row $::spare_tie 0 $row $group]
    foreach kind $group {
      set master [spare_master [dict get $::spare_kit $kind]]
      lappend layout [list $kind [$master getName] $x $row {}]
      set x [expr {$x + [$master getWidth] + 2 * $site}]
    }
    set width [expr {max($width, $x - 2 * $site)}]
    incr row
  }
  list $width $row $layout
}

proc spare_cluster {index x_low y_low layout} {
  set block [ord::get_db_block]
  set prefix [format "spare_%02d" $index]
  set height $::spare_row_height
  set cells {}
  foreach item $layout {
    lassign $item kind name x row
    set inst [odb::dbInst_create $block [spare_master $name] ${prefix}_$kind]
    if {$inst eq "NULL"} {
      error "spares: ${prefix}_$kind exists already"
    }
    set y [expr {$y_low + $row * $height}]
    $inst setOrient [dict get $::spare_row_orient $y]
    $inst setLocation [expr {$x_low + $x}] $y
    $inst setPlacementStatus PLACED
    dict set cells $kind $inst
  }

  set tie_count 0
  foreach item $layout {
    lassign $item kind name x row loads
    if {![string match tie* $kind]} continue
    set net [odb::dbNet_create $block ${prefix}_${kind}_net]
    [[dict get $cells $kind] findITerm L_LO] connect $net
    foreach load $loads {
      set inst [dict get $cells $load]
      foreach pin [spare_inputs [$inst getMaster]] {
        [$inst findITerm $pin] connect $net
      }
    }
    incr tie_count
  }
  return $tie_count
}

# spare clusters on a grid of at most pitch_x by pitch_y um over the core, and at the extra
# points, a list of {x y} in um
# the grid divides the core evenly; a grid point off the free rows moves to the nearest
# spot within half the smaller pitch, unless a kept point lies within half the larger
# pitch of it, and is dropped otherwise. An extra point always stays, moved to its
# nearest spot.
proc place_spares {pitch_x pitch_y extra_points} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      error "spares: the block has spare cells already"
    }
  }

  set spans [spare_rows]
  lassign [spare_layout] width row_count layout
  set spots [spare_spots $spans $width $row_count]
  if {![llength $spots]} {
    error "spares: no free row area holds a cluster"
  }

  # grid
  set core [$block getCoreArea]
  set columns [expr {int(ceil([$core dx] / double($pitch_x * $dbu)))}]
  set lines [expr {int(ceil([$core dy] / double($pitch_y * $dbu)))}]
  set step_x [expr {[$core dx] / double($columns)}]
  set step_y [expr {[$core dy] / double($lines)}]
  set reach [expr {min($step_x, $step_y) / 2.0}]
  set spacing [expr {max($step_x, $step_y) / 2.0}]
  set kept {}
  set off_rows {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
      set y [expr {[$core yMin] + ($line + 0.5) * $step_y}]
      set spot [spare_nearest $spots $x $y $width $row_count]
      # a point on free rows is within two row heights of its spot on the row grid
      if {[lindex $spot 0] <= 2 * $::spare_row_height} {
        lappend kept [lrange $spot 1 2]
      } else {
        lappend off_rows $spot
      }
    }
  }
  set moved 0
  set dropped 0
  foreach spot [lsort -real -index 0 $off_rows] {
    lassign $spot distance x_low y_low
    set near 0
    foreach other $kept {
      lassign $other other_x other_y
      if {hypot($other_x - $x_low, $other_y - $y_low) < $spacing} {
        set near 1
        break
      }
    }
    if {$distance > $reach || $near} {
      incr dropped
      continue
    }
    lappend kept [list $x_low $y_low]
    incr moved
  }

  # extra points
  foreach point $extra_points {
    lassign $point x y
    set spot [spare_nearest $spots [expr {$x * $dbu}] [expr {$y * $dbu}] $width $row_count]
    if {[lindex $spot 0] > $reach} {
      error [format "spares: extra point (%.1f, %.1f) is %.1f um from free rows" $x $y [expr {[lindex $spot 0] / $dbu}]]
    }
    lappend kept [lrange $spot 1 2]
  }
  puts [format "spares: grid %d x %d at %.2f x %.2f um, %d points kept, %d moved off macros, %d dropped, %d extra" \
    $columns $lines [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
    [expr {[llength $kept] - $moved - [llength $extra_points]}] $moved $dropped [llength $extra_points]]

  # clusters, south to north and west to east
  set index 0
  set tie_count 0
  foreach spot [lsort -integer -index 1 [lsort -integer -index 0 $kept]] {
    lassign $spot x_low y_low
    incr tie_count [spare_cluster $index $x_low $y_low $layout]
    incr index
  }

  # global_connect skips a cell that is dont_touch already
  global_connect
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_(\w+)$} [$inst getName] -> kind] && [dict exists $::spare_kit $kind] && $kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }

  set cell_count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master getName] ne $::spare_tie} {
      incr cell_count
    }
  }
  puts [format "spares: %d clusters, %d cells, %d tie cells, area %.1f um2" $index $cell_count $tie_count $area]
  return $index
}
