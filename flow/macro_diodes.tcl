# revision C: a diode beside every macro input pin and beside every gate that a macro output
# drives, after the last lead round and again after the lead round that follows this stage
# an SRAM pin's own wire inside the macro takes up to 41% of the kit's antenna ratio, and the
# routed check does not see it. a gate that a driver or diode joins only through a higher metal
# is unprotected on the lower layers, so a route that climbs above a macro pin and comes back
# down can break the ratio on the GDS while check_antennas passes it. the stage adds the diodes
# after hold repair, so that no hold buffer comes between a macro pin and its diode, sizes up
# the data drivers that the diodes slow, legalizes those cells alone, routes their nets,
# repairs what check_antennas still finds and extracts each corner. a pin that already has a
# diode beside it takes none, and with nothing to add the database carries over.
source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl
source flow/strict_antenna.tcl

set ::stage macro_diodes
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]
set spef_prefix $::env(SPEF_PREFIX)
set spef_slow ${spef_prefix}_slow.spef
set spef_fast ${spef_prefix}_fast.spef

# the placement halo around each macro (floorplan) and the distance within which a diode
# counts as beside its pin
set halo 20.0
set beside_limit 150.0
# the strict estimate's figure over which a gate pin is put behind a buffer, below the kit's
# 200 by the estimate's error on the GDS (under 1.2) and a margin for the route
set strict_limit 190.0

read_db $db_in
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
record_layout
step_done "load"

# pins that take a diode
# every signal input of a macro, and every standard-cell input on a net that a macro drives,
# unless a diode on its net already stands beside it
proc is_signal {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc has_diode_beside {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {[is_diode $inst] && [distance [pin_center $iterm] [center $inst]] <= $::beside_limit} {
      return 1
    }
  }
  return 0
}

proc diode_targets {} {
  set candidates {}
  set targets {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![is_signal $net]} continue
      switch [[$iterm getMTerm] getIoType] {
        INPUT {
          lappend candidates $iterm
        }
        OUTPUT {
          foreach load [loads_of $net] {
            set load_inst [$load getInst]
            if {[[$load_inst getMaster] isBlock] || [is_diode $load_inst]} continue
            if {[[$load getMTerm] getIoType] ne "INPUT"} continue
            lappend candidates $load
          }
        }
      }
    }
  }
  set macro_inputs 0
  set driven_gates 0
  foreach iterm $candidates {
    if {[has_diode_beside $iterm]} continue
    lappend targets $iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_inputs
    } else {
      incr driven_gates
    }
  }
  puts "macro_diodes: [llength $candidates] pins, $macro_inputs macro inputs and $driven_gates gate pins on macro outputs without a diode beside"
  return $targets
}

set prescan_over [strict_report prescan [strict_scan] $strict_limit]
if {![llength [diode_targets]] && ![llength $prescan_over]} {
  # nothing to add: the database and the extraction carry over
  write_layout $db_out $eco_dir
  foreach corner {slow typ fast} {
    file copy -force ${spef_prefix}_$corner.spef $eco_dir/after_$corner.spef
  }
  file copy -force $eco_dir/after_typ.spef $eco_dir/hilsa_zb.spef
  puts "macro_diodes: every pin has a diode beside it and no strict estimate passes $strict_limit, database carried over"
  exit
}

# macro clock leads over the mean of their gate's flops at slow
proc report_leads {tag} {
  sta::worst_slack_cmd max
  walk_tree
  set worst_low 1.0
  set worst_high 0.0
  dict for {gate pins} $::gate_macros {
    if {$gate eq ""} continue
    set flop_mean [mean [times_of [dict get $::gate_flops $gate] slow]]
    set leads [lmap pin $pins {expr {$flop_mean - [clock_arrival_strict $pin slow]}}]
    set low [tcl::mathfunc::min {*}$leads]
    set high [tcl::mathfunc::max {*}$leads]
    set worst_low [expr {min($worst_low, $low)}]
    set worst_high [expr {max($worst_high, $high)}]
    puts [format "macro_diodes: %s %s leads %.3f to %.3f ns" $tag $gate $low $high]
  }
  puts [format "macro_diodes: %s, macro leads %.3f to %.3f ns at slow" $tag $worst_low $worst_high]
}

foreach mode {func bist shift} {
  load_mode $mode $spef_slow $spef_fast 0
  set before($mode) [mode_summary before $mode]
  puts "macro_diodes: before $mode: $before($mode)"
}
load_mode func $spef_slow $spef_fast 0
report_leads before
step_done "timing before"

start_reroute
check_placement

# hold in every mode
foreach mode {func bist shift} {
  load_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin 0.04
  set mended [mend_hold]
  puts "macro_diodes: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
  step_done "repair_timing hold $mode"
}

legalize_changed
step_done "detailed_placement"

# pins that take a diode, after the hold repair
set targets [diode_targets]

# diodes
# a macro pin's diode starts just past the halo, outward from the edge that holds the pin, and
# a gate's diode on the gate itself; the detailed placer takes each to the nearest free site
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [um [$diode_master getWidth]]
set diode_height [um [$diode_master getHeight]]
set diode_number 0
set ::target_diode [dict create]
foreach iterm $targets {
  while {[$::block findInst macro_diode_$diode_number] ne "NULL"} {
    incr diode_number
  }
  set name macro_diode_$diode_number
  set diode [odb::dbInst_create $::block $diode_master $name]
  [$diode findITerm A] connect [$iterm getNet]
  set inst [$iterm getInst]
  lassign [pin_center $iterm] pin_x pin_y
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set gaps [dict create \
      south [expr {$pin_y - [um [$box yMin]]}] north [expr {[um [$box yMax]] - $pin_y}] \
      west [expr {$pin_x - [um [$box xMin]]}] east [expr {[um [$box xMax]] - $pin_x}]]
    set side [lindex [lsort -stride 2 -index 1 -real $gaps] 0]
    switch $side {
      south { set x [expr {$pin_x - $diode_width / 2}]; set y [expr {[um [$box yMin]] - $halo - $diode_height}] }
      north { set x [expr {$pin_x - $diode_width / 2}]; set y [expr {[um [$box yMax]] + $halo}] }
      west  { set x [expr {[um [$box xMin]] - $halo - $diode_width}]; set y [expr {$pin_y - $diode_height / 2}] }
      east  { set x [expr {[um [$box xMax]] + $halo}]; set y [expr {$pin_y - $diode_height / 2}] }
    }
  } else {
    set x [expr {$pin_x - $diode_width / 2}]
    set y [expr {$pin_y - $diode_height / 2}]
  }
  $diode setLocation [dbu $x] [dbu $y]
  $diode setPlacementStatus PLACED
  dict set ::movable $name 1
  dict set ::target_diode [$inst getName]/[[$iterm getMTerm] getName] [list $iterm $diode]
  incr diode_number
}
puts "macro_diodes: [llength $targets] diodes added"
step_done "diodes"

# drivers that the diodes slow
# a data driver whose macro pins pass 85% of the macros' 0.5952 ns slew limit at slow on the
# estimates takes a larger size, since the diodes of one byte mask net load a single buffer
# with eight more pins. the resizer sets up the estimator on its first edit and a single-net
# estimate before that crashes, so a buffer is put in and taken out first
load_mode func $spef_slow $spef_fast 0
set probe [lindex [loads_of [[$::block findBTerm clk_core] getNet]] 0]
set probe [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [[$probe getNet] getName]] \
  -load_pins [list [sta_pin $probe]] -location [center [$probe getInst]] -buffer_name macro_diodes_probe \
  -net_name macro_diodes_probe_net]
remove_buffer [$::block findInst [get_full_name $probe]]
load_mode func $spef_slow $spef_fast
sta::worst_slack_cmd max
set clock_network [clock_nets]
set slow_nets [dict create]
set worst_slew 0.0
foreach iterm $targets {
  set net [$iterm getNet]
  if {![[[$iterm getInst] getMaster] isBlock] || [dict exists $clock_network [$net getName]]} continue
  set slew [get_property [sta_pin $iterm] slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > 0.85 * 0.5952} {
    dict set slow_nets [$net getName] $net
  }
}
puts [format "macro_diodes: macro data pins up to %.3f ns at slow on estimates, %d nets over 0.506 ns" \
  $worst_slew [dict size $slow_nets]]
set sized 0
dict for {name net} $slow_nets {
  set inst [[driver_of $net] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 16} {
    set bigger sg13g2_${kind}_[expr {$size < 4 ? 4 : 2 * $size}]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    dict set ::movable [$inst getName] 1
    puts "macro_diodes: $name driver [$inst getName] from $master to $bigger"
    incr sized
  } else {
    puts "macro_diodes: $name driver [$inst getName] ($master) has no larger size here"
  }
}
puts "macro_diodes: $sized drivers sized up"
step_done "driver sizes"

# the diodes and sized drivers are legalized alone and without padding, since the pins of a
# macro edge stand closer than a padded diode is wide and every other cell is already in place
set locked {}
foreach inst [$::block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $::movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
step_done "diode placement"

# distance from each pin to its diode
proc diode_distances {} {
  if {![dict size $::target_diode]} {
    puts "macro_diodes: no diode added"
    return
  }
  set distances {}
  set far {}
  dict for {pin pair} $::target_diode {
    lassign $pair iterm diode
    if {[[$diode findITerm A] getNet] ne [$iterm getNet]} {
      error "$::stage: the diode [$diode getName] is no longer on the net of $pin"
    }
    set distance [distance [pin_center $iterm] [center $diode]]
    lappend distances $distance
    if {$distance > $::beside_limit} {
      lappend far [format "%s %.1f um" $pin $distance]
    }
  }
  puts [format "macro_diodes: pin to diode %.1f um on average, %.1f um at most, %d over %.0f um" \
    [mean $distances] [tcl::mathfunc::max {*}$distances] [llength $far] $::beside_limit]
  if {[llength $far]} {
    error "$::stage: [llength $far] diodes stand over $::beside_limit um from their pins: [lrange $far 0 9]"
  }
}
diode_distances

finish_reroute
route_antennas

# strict antenna estimate
# a gate pin whose estimate passes the limit goes behind a buffer beside it, together with its
# nearest diode, so that its net reaches no further than the buffer; the buffer's input is a
# cell gate, which check_antennas sees in full. pins of one cell on one net share a buffer
proc nearest_diode {iterm used} {
  set best ""
  set best_distance $::beside_limit
  foreach other [[$iterm getNet] getITerms] {
    set inst [$other getInst]
    if {![is_diode $inst] || [dict exists $used [$inst getName]]} continue
    set distance [distance [pin_center $iterm] [center $inst]]
    if {$distance <= $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc legalize_alone {names} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

set isolated 0
set buffers_added 0
set strict_buffers 0
for {set round 1} {$round <= 2} {incr round} {
  set over [strict_report "round $round" [strict_scan] $strict_limit]
  if {![llength $over]} break
  record_layout
  start_reroute
  set groups [dict create]
  foreach entry $over {
    set iterm [lindex $entry 1]
    dict lappend groups "[[$iterm getNet] getName] [[$iterm getInst] getName]" $iterm
  }
  set used [dict create]
  set names {}
  dict for {key pins} $groups {
    set net [[lindex $pins 0] getNet]
    set loads $pins
    set diodes {}
    foreach iterm $pins {
      set diode [nearest_diode $iterm $used]
      if {$diode ne ""} {
        dict set used [[$diode getInst] getName] 1
        lappend diodes $diode
        lappend loads $diode
      }
    }
    set location [middle [expr {[llength $diodes] ? $diodes : $pins}]]
    set cell [expr {[dict exists $clock_network [$net getName]] ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    # the resizer makes the given name unique with a suffix of its own, so the name that
    # counts is the one that it returns
    set buffer [insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] \
      -load_pins [lmap iterm $loads {sta_pin $iterm}] -location $location \
      -buffer_name strict_buffer_$strict_buffers -net_name strict_buffer_${strict_buffers}_net]
    incr strict_buffers
    set name [get_full_name $buffer]
    if {[$::block findInst $name] eq "NULL"} {
      error "$::stage: the buffer $name is not in the database"
    }
    lappend names $name
    incr buffers_added
    dict set ::movable $name 1
    puts "macro_diodes: $name ($cell) before [join [lmap iterm $pins {strict_pin_name $iterm}] {, }] with [llength $diodes] diodes, on [$net getName]"
    incr isolated [llength $pins]
  }
  legalize_alone $names
  finish_reroute
  route_antennas
  step_done "strict round $round"
}
set strict_figures [strict_scan]
set strict_over [strict_report final $strict_figures 200.0]
set strict_worst [expr {[llength $strict_figures] ? [lindex $strict_figures 0 0] : 0.0}]
place_fill

set unrouted {}
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "$::stage: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
diode_distances

write_layout $db_out $eco_dir
extract_corners $eco_dir/after
file copy -force $eco_dir/after_typ.spef $eco_dir/hilsa_zb.spef
step_done "write and extract"

# timing from the new extraction
foreach mode {func bist shift} {
  load_mode $mode $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
  set after($mode) [mode_summary after $mode]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::report_dir/after_$mode.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 >> $::report_dir/after_$mode.rpt
}
load_mode func $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
report_leads after
step_done "timing after"

foreach mode {func bist shift} {
  puts "macro_diodes: before $mode: $before($mode)"
}
foreach mode {func bist shift} {
  puts "macro_diodes: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts [format "macro_diodes: strict antenna estimate worst %.1f, %d gate pins over 200, %d pins put behind %d buffers" \
  $strict_worst [llength $strict_over] $isolated $buffers_added]
puts "macro_diodes: times: [join $::step_times {, }]"
