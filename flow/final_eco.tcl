source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl

set ::stage final_eco
set round $::env(ROUND)
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]

read_db $db_in
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
record_layout
set ::movable [dict create]
step_done "load"

set spef_slow $::env(SPEF_PREFIX)_slow.spef
set spef_fast $::env(SPEF_PREFIX)_fast.spef

# loads of a clock net by kind
proc clock_loads {net} {
  set kinds [dict create flop {} leaf {} dummy {} other {}]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      dict lappend kinds flop $iterm
    } elseif {[is_dummy $inst]} {
      dict lappend kinds dummy $iterm
    } elseif {[is_diode $inst]} {
      continue
    } elseif {[is_repeater $inst] && [llength [dict get [clock_loads [[output_of $inst] getNet]] flop]]} {
      dict lappend kinds leaf $iterm
    } else {
      dict lappend kinds other $iterm
    }
  }
  return $kinds
}

foreach mode {func bist shift} {
  load_mode $mode $spef_slow $spef_fast 0
  set before($mode) [mode_summary before $mode]
  puts "final_eco: before $mode: $before($mode)"
}
step_done "timing before"

start_reroute
check_placement
load_mode func $spef_slow $spef_fast 0

# port buffers
# scan insertion tied five scan inputs straight to their first flops, and six scan outputs
# come straight from the gates that hold them low outside shift, so each such port gets a
# buffer of its own: at the pin for an input, and beside the gate for an output, whose
# route to the pin is long
set core [$::block getCoreArea]
proc port_location {bterm core} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inset [dbu 5]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  list [um $x] [um $y]
}

set port_buffers 0
foreach bterm [$::block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core hclk}} continue
  set name [$bterm getName]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads {}
    set bare 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_diode $inst]} continue
      lappend loads $iterm
      if {![is_repeater $inst]} {
        set bare 1
      }
    }
    if {!$bare} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
      -load_pins [lmap iterm $loads {sta_pin $iterm}] -location [port_location $bterm $core] \
      -buffer_name port_buffer_$port_buffers -net_name port_buffer_${port_buffers}_net
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    set driver [driver_of $net]
    if {$driver eq "" || [regexp {^sg13g2_(buf|inv|dlygate|tie)} [[[$driver getInst] getMaster] getName]]} continue
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] port_buffer_$port_buffers]
    set port_net [odb::dbNet_create $::block port_buffer_${port_buffers}_net]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
    lassign [center [$driver getInst]] x y
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
  } else {
    continue
  }
  puts "final_eco: port $name buffered"
  incr port_buffers
}
global_connect
puts "final_eco: $port_buffers ports buffered"
step_done "port buffers"

# electrical limits
# every pin over 85% of its own capacitance or slew limit at slow, read at four digits: a
# weak buffer or inverter is sized up, and any other driver, a macro output among them, gets
# a buffer at its pin
set clock_network [clock_nets]
set pin_of_name [dict create]
foreach inst [$::block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pin_of_name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] $iterm
    }
  }
}
set weak_nets [dict create]
foreach check {max_capacitance max_slew} {
  set report $::report_dir/electrical_margin_$check.rpt
  report_check_types -$check -max_count 2000 -digits 4 -no_line_splits > $report
  set channel [open $report]
  set rows 0
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> name limit value]} continue
    incr rows
    if {$value < 0.85 * $limit} continue
    if {[dict exists $pin_of_name $name]} {
      set net [[dict get $pin_of_name $name] getNet]
    } elseif {[set port [$::block findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } else {
      error "final_eco: pin $name of $report not found"
    }
    if {[dict exists $clock_network [$net getName]]} continue
    dict set weak_nets [$net getName] $net
  }
  close $channel
  if {!$rows} {
    error "final_eco: no pins read from $report"
  }
}

set sized 0
set buffered 0
dict for {name net} $weak_nets {
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 8} {
    set bigger sg13g2_${kind}_[expr {$size < 4 ? 4 : 8}]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    puts "final_eco: $name driver [$inst getName] $master sized to $bigger"
    incr sized
    continue
  }
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
    -load_pins [lmap iterm [loads_of $net] {sta_pin $iterm}] -location [list [um $x] [um $y]] \
    -buffer_name final_buffer_$buffered -net_name final_buffer_${buffered}_net
  puts "final_eco: $name driver [$inst getName] $master buffered"
  incr buffered
}
puts "final_eco: [dict size $weak_nets] nets over 85% of a limit, $sized drivers sized, $buffered buffered"
step_done "electrical"

# clock leaves
# flops hung on a branch net beside leaf buffers arrive up to 0.4 ns early and see the
# branch's slew, so each goes to the nearest leaf buffer with room within 150 um, or else
# gets a buffer of its own, one stage down like its neighbours. a leaf that drives only
# flops far from it gets its buffer moved to their centre, and the buffers that the closure
# stage put between such a leaf and its flops, up to 500 um away, are taken out again where
# all the flops lie within 300 um, since the move saves that stage's delay at the late end
# of the tree. a readout leaf 1.2 mm from its flops came out 0.1 ns later when moved, since
# its input route is then driven by a smaller buffer

# a flop that moves to a leaf launches up to 0.4 ns later, and one whose leaf buffer goes
# captures earlier, so each needs setup room for it
proc setup_room {iterm pin_name} {
  set pin [[$iterm getInst] findITerm $pin_name]
  if {$pin eq "NULL"} {
    set pin [output_of [$iterm getInst]]
  }
  get_property [sta_pin $pin] slack_max
}

sta::worst_slack_cmd max
set leaf_limit 0.17
set merged 0
set merged_nets [dict create]
set parents [dict create]
foreach inst [$::block getInsts] {
  if {$round == 1 && [string match clk_leaf_* [$inst getName]]} {
    set parent [[$inst findITerm A] getNet]
    dict set parents [$parent getName] $parent
  }
}
dict for {name parent} $parents {
  set splits {}
  set flops {}
  set fanout 0
  set mergeable 1
  foreach iterm [loads_of $parent] {
    set inst [$iterm getInst]
    if {[string match clk_leaf_* [$inst getName]]} {
      lappend splits $inst
      set split_flops [dict get [clock_loads [[$inst findITerm X] getNet]] flop]
      lappend flops {*}$split_flops
      incr fanout [llength [loads_of [[$inst findITerm X] getNet]]]
    } elseif {[is_flop $inst] || [is_dummy $inst]} {
      incr fanout
    } elseif {![is_diode $inst]} {
      set mergeable 0
    }
  }
  if {!$mergeable || $fanout > 8} continue
  if {[distance [center [[driver_of $parent] getInst]] [middle $flops]] > 500} continue
  set all_flops [concat $flops [dict get [clock_loads $parent] flop]]
  set xs [lmap iterm $all_flops {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $all_flops {lindex [center [$iterm getInst]] 1}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > 300} continue
  set room [tcl::mathfunc::min {*}[lmap flop $flops {setup_room $flop D}]]
  if {$room < 0.3} {
    puts [format "final_eco: %s keeps its split buffers, %.3f ns of setup room" $name $room]
    continue
  }
  foreach inst $splits {
    remove_buffer $inst
    incr merged
  }
  dict set merged_nets $name 1
}
puts "final_eco: $merged split buffers taken out"

set reconnected 0
set own_leaves 0
set moved 0
set split 0
set split_count 0
foreach net [dict values [clock_nets]] {
  set driver [driver_of $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
  set kinds [clock_loads $net]
  set flops [dict get $kinds flop]
  if {![llength $flops]} continue
  set leaves [dict get $kinds leaf]

  if {[llength $leaves]} {
    foreach flop $flops {
      set room [setup_room $flop Q]
      if {$room < 0.5} {
        puts [format "final_eco: %s stays on %s, %.3f ns of setup room" [[$flop getInst] getName] [$net getName] $room]
        continue
      }
      set best ""
      foreach leaf $leaves {
        set leaf_net [[output_of [$leaf getInst]] getNet]
        if {[load_count $leaf_net] >= 8} continue
        set gap [distance [center [$flop getInst]] [center [$leaf getInst]]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap $leaf_net]
        }
      }
      if {$best eq "" || [lindex $best 0] > 150} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
          -load_pins [list [sta_pin $flop]] -location [center [$flop getInst]] \
          -buffer_name final_leaf_$split_count -net_name final_leaf_${split_count}_net
        incr split_count
        puts "final_eco: [[$flop getInst] getName] on [$net getName] gets a leaf buffer of its own"
        incr own_leaves
        continue
      }
      lassign $best gap leaf_net
      $flop disconnect
      $flop connect $leaf_net
      puts [format "final_eco: %s from %s to %s, %.0f um" [[$flop getInst] getName] [$net getName] [$leaf_net getName] $gap]
      incr reconnected
    }
    continue
  }
  if {[llength [dict get $kinds other]]} continue

  # a leaf of flops and dummy loads
  set inst [$driver getInst]
  set centre [middle $flops]
  set gap [distance [center $inst] $centre]
  set slow_leaf [expr {![dict exists $merged_nets [$net getName]] && [worst_slew $flops] > $leaf_limit}]
  if {$gap > 100 && ([dict exists $merged_nets [$net getName]] || $slow_leaf)} {
    set room [tcl::mathfunc::min {*}[lmap flop $flops {setup_room $flop D}]]
    if {$slow_leaf && $room < 0.3} {
      puts [format "final_eco: %s stays, %.3f ns of setup room" [$inst getName] $room]
      continue
    }
    move_inst $inst $centre
    foreach dummy [dict get $kinds dummy] {
      move_inst [$dummy getInst] $centre
    }
    puts [format "final_eco: %s moved %.0f um to its %d flops" [$inst getName] $gap [llength $flops]]
    incr moved
  } elseif {$slow_leaf} {
    # groups of flops within 250 um get a buffer at their centre
    lassign [list {} [list $flops]] parts queue
    while {[llength $queue]} {
      set group [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set xs [lmap iterm $group {lindex [center [$iterm getInst]] 0}]
      set ys [lmap iterm $group {lindex [center [$iterm getInst]] 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] < 2 || $width + $height <= 250} {
        lappend parts $group
        continue
      }
      set axis [expr {$width >= $height ? 0 : 1}]
      set keyed [lsort -real -index 0 [lmap iterm $group {list [lindex [center [$iterm getInst]] $axis] $iterm}]]
      set half [expr {[llength $keyed] / 2}]
      lappend queue [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}] \
        [lmap entry [lrange $keyed $half end] {lindex $entry 1}]
    }
    foreach part $parts {
      insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] \
        -load_pins [lmap iterm $part {sta_pin $iterm}] -location [middle $part] \
        -buffer_name final_leaf_$split_count -net_name final_leaf_${split_count}_net
      incr split_count
    }
    puts "final_eco: [$net getName] split into [llength $parts] groups"
    incr split
  }
}
puts "final_eco: $reconnected flops moved to leaf buffers, $own_leaves given their own, $moved leaf buffers moved, $split leaves split"
step_done "clock leaves"

# group balance
# the macro clock lead puts each group's macro pins about 0.3 ns ahead of its flops, so a group
# whose flops are early sets the early end of the skew over every sink. such a gate gets a
# buffer, or two, ahead of its clock pin when its earliest sink lies more than 0.58 ns before
# the latest clk_core sink at slow, at about 0.1 ns a buffer, while its own latest sink stays
# clear of that and the paths from its sinks have room for the delay. this is done in the second round only, on the
# parasitics of the first round's routes, since the timer cannot see a moved leaf buffer
# until it is routed
proc gate_sinks {} {
  set sinks [dict create]
  set queue [list [list [[$::block findBTerm clk_core] getNet] ""]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $inst]
      } elseif {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $gate]
        }
      } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        dict lappend sinks $gate $iterm
      }
    }
  }
  return $sinks
}

load_mode func $spef_slow $spef_fast
sta::worst_slack_cmd max
set sinks [gate_sinks]
set span [dict create]
set latest 0.0
dict for {gate iterms} $sinks {
  set times [lmap iterm $iterms {clock_arrival $iterm slow}]
  set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
  if {$gate ne ""} {
    dict set span $gate [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
set pads 0
dict for {gate times} $span {
  lassign $times time gate_latest
  set count [expr {min(2, int(ceil(($latest - 0.58 - $time) / 0.1)))}]
  if {$round != 2 || $count < 1} continue
  while {$count > 0 && $gate_latest + 0.1 * $count + 0.05 > $latest} {
    incr count -1
  }
  if {!$count} continue
  set room [launch_room [dict get $sinks $gate]]
  if {$room < 0.1 * $count + 0.15} {
    puts [format "final_eco: %s earliest sink %.3f ns, no pad, %.3f ns of setup room" [$gate getName] $time $room]
    continue
  }
  set clock_pin [$gate findITerm CLK]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [[$clock_pin getNet] getName]] \
      -load_pins [list [sta_pin $clock_pin]] -location [center $gate] \
      -buffer_name final_pad_$pads -net_name final_pad_${pads}_net
    incr pads
  }
  puts [format "final_eco: %s sinks %.3f to %.3f ns against %.3f ns, %d pads added, %.3f ns of setup room" \
    [$gate getName] $time $gate_latest $latest $count $room]
}
puts "final_eco: $pads pads added ahead of early gates"
step_done "group balance"

# hold in every mode
foreach mode {func bist shift} {
  load_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin 0.03
  set mended [mend_hold]
  puts "final_eco: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
  step_done "repair_timing hold $mode"
}

legalize_changed
step_done "detailed_placement"
finish_reroute
route_antennas
place_fill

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

# clock pins at slow
load_mode func $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
sta::worst_slack_cmd max
set worst {0.0 none}
set over 0
foreach pin [all_registers -clock_pins] {
  if {[string match RM_IHPSG13* [get_property [$pin instance] ref_name]]} continue
  set slew [get_property $pin slew_max]
  if {$slew > $leaf_limit} {
    incr over
  }
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew [get_full_name $pin]]
  }
}
puts [format "final_eco: flop clock pins over %.2f ns at slow: %d, worst %.3f ns at %s" $leaf_limit $over {*}$worst]
step_done "timing after"

foreach mode {func bist shift} {
  puts "final_eco: before $mode: $before($mode)"
}
foreach mode {func bist shift} {
  puts "final_eco: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "final_eco: times: [join $::step_times {, }]"
