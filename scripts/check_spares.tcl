set faults 0

proc miss {message} {
  puts "MISS  $message"
  incr ::faults
}

proc stop {message} {
  puts "spares: $message"
  exit 1
}

if {![info exists ::env(DB)] || ![file readable $::env(DB)]} {
  stop "no readable database in DB"
}
if {[catch {read_db $::env(DB)} message]} {
  stop "$::env(DB) does not read: $message"
}
set max_distance 200
if {[info exists ::env(MAX_DISTANCE)]} {
  set max_distance $::env(MAX_DISTANCE)
}
if {![string is double -strict $max_distance] || $max_distance <= 0} {
  stop "MAX_DISTANCE $max_distance is not a distance in um"
}

set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getRows]]} {
  stop "$::env(DB) holds no block with rows"
}
set dbu [$block getDbUnitsPerMicron]

# a cell may stand this far from the middle of its cluster after legalization
set spread_limit 30.0

set kit {
  flop  sg13g2_sdf*
  mux2  sg13g2_mux2_*
  xnor2 sg13g2_xnor2_*
  aoi21 sg13g2_a21oi_*
  oai21 sg13g2_o21ai_*
  nand2 sg13g2_nand2_*
  nor2  sg13g2_nor2_*
  inv   sg13g2_inv_*
  buf   sg13g2_buf_*
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# spare cells by cluster
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(\d+)_([a-z0-9]+)$} $name -> cluster kind]} {
    miss "$name names no cluster and kind"
    continue
  }
  dict set clusters $cluster $kind $inst
}
if {![dict size $clusters]} {
  stop "no spare cells in $::env(DB)"
}

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth]]
}

# cells by bands of a row height, since a cell off the rows may cover two
set band [[[lindex [$block getRows] 0] getSite] getHeight]
proc bands {box} {
  set first [expr {[$box yMin] / $::band}]
  set last [expr {([$box yMax] - 1) / $::band}]
  set result {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend result $index
  }
  return $result
}
set cells_by_band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach index [bands $box] {
    dict lappend cells_by_band $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
}

proc legal {inst} {
  set box [$inst getBBox]
  set y [$box yMin]
  if {![dict exists $::rows $y]} {
    return "is off the rows"
  }
  set row ""
  foreach candidate [dict get $::rows $y] {
    lassign $candidate x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    return "is off the rows"
  }
  lassign $row x0 x1 orient origin site
  set allowed [expr {$orient eq "R0" ? {R0 MY} : {MX R180}}]
  if {[$inst getOrient] ni $allowed} {
    return "is [$inst getOrient] on a $orient row"
  }
  if {([$box xMin] - $origin) % $site} {
    return "is off the site grid"
  }
  foreach index [bands $box] {
    foreach other [dict get $::cells_by_band $index] {
      lassign $other x0 y0 x1 y1 neighbour
      if {$neighbour ne $inst && $x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        return "overlaps [$neighbour getName]"
      }
    }
  }
  return ""
}

# clusters
set cell_count 0
set tie_count 0
set area 0.0
set flop_count 0
set worst_spread 0.0
set centers {}
set tie_loads {}
foreach cluster [lsort [dict keys $clusters]] {
  set cells [dict get $clusters $cluster]
  foreach {kind pattern} $kit {
    if {![dict exists $cells $kind]} {
      miss "spare_$cluster has no $kind"
    } elseif {![string match $pattern [[[dict get $cells $kind] getMaster] getName]]} {
      miss "spare_${cluster}_$kind is a [[[dict get $cells $kind] getMaster] getName]"
    }
  }

  set sum_x 0.0
  set sum_y 0.0
  dict for {kind inst} $cells {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {[string match tie* $kind]} {
      incr tie_count
      if {![string match sg13g2_tie* [$master getName]]} {
        miss "$name is a [$master getName]"
      }
    } elseif {![dict exists $kit $kind]} {
      miss "$name is of no spare kind"
    } else {
      incr cell_count
    }

    # placement
    if {![$inst isPlaced]} {
      miss "$name is not placed"
    } else {
      set fault [legal $inst]
      if {$fault ne ""} {
        miss "$name $fault"
      }
    }

    # supplies
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        miss "[pin_name $iterm] has no supply"
      }
    }

    if {[string match tie* $kind]} continue

    # pins
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
          miss "[pin_name $iterm] drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        miss "[pin_name $iterm] is open"
        continue
      }
      set driver [driver_of $net]
      if {$driver eq "" || [llength [$net getBTerms]] ||
          ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        miss "[pin_name $iterm] is on [$net getName], not on a tie cell"
        continue
      }
      dict set tie_loads [$net getName] [expr {[llength [$net getITerms]] - 1}]
    }

    # dont_touch and the flop's clock
    if {$kind eq "flop"} {
      incr flop_count
      if {[$inst isDoNotTouch]} {
        miss "$name is dont_touch, which stops the clock tree builder"
      }
      set net [[$inst findITerm CLK] getNet]
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        miss "$name/CLK is not tied low"
      }
    } elseif {![$inst isDoNotTouch]} {
      miss "$name is not dont_touch"
    }
  }

  # spread
  set count [dict size $cells]
  set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  dict set centers $cluster $middle
  dict for {kind inst} $cells {
    lassign [center $inst] x y
    set spread [expr {hypot($x - [lindex $middle 0], $y - [lindex $middle 1])}]
    set worst_spread [expr {max($worst_spread, $spread)}]
    if {$spread > $spread_limit} {
      miss [format "%s lies %.1f um from the middle of its cluster, limit %.0f" [$inst getName] $spread $spread_limit]
    }
  }
}
dict for {net loads} $tie_loads {
  if {$loads > 8} {
    miss "tie net $net has $loads loads, limit 8"
  }
}
puts [format "spares: %d clusters, %d cells, %d flops, %d tie cells, %.1f um2" \
  [dict size $clusters] $cell_count $flop_count $tie_count $area]
puts [format "spares: cells at most %.1f um from the middle of their cluster, limit %.0f" $worst_spread $spread_limit]

# distance of the logic
# every core cell that is no fill, tap, tie, antenna or spare
set logic_count 0
set beyond 0
set worst {-1 "" 0 0 ""}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]] || [string match spare_* [$inst getName]]} continue
  incr logic_count
  lassign [center $inst] x y
  set nearest ""
  dict for {cluster middle} $centers {
    set distance [expr {hypot($x - [lindex $middle 0], $y - [lindex $middle 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $max_distance} {
    incr beyond
  }
  if {$nearest > [lindex $worst 0]} {
    set worst [list $nearest [$inst getName] $x $y $nearest_cluster]
  }
}
if {!$logic_count} {
  stop "no logic cells in $::env(DB)"
}
lassign $worst distance name x y cluster
puts [format "spares: %d logic cells, worst distance %.1f um, %s at (%.1f, %.1f) to spare_%s, limit %g um" \
  $logic_count $distance $name $x $y $cluster $max_distance]
if {$beyond} {
  miss [format "%d logic cells farther than %g um from a cluster" $beyond $max_distance]
}

if {$faults} {
  puts "spares: $faults misses"
  exit 1
}
puts "spares: every check met"
