source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl

set ::stage close
set round $::env(ROUND)
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set close_dir $::env(CLOSE_DIR)
set ::report_dir $close_dir/reports
file mkdir $::report_dir [file dirname $db_out]

read_db $db_in
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
record_layout
step_done "load"

# parasitics of the input, extracted in a session of their own, since extraction rewrites
# the router's patches and the detailed router then stops on them (DRT-1010)
set spef_slow $::env(SPEF_PREFIX)_slow.spef
set spef_fast $::env(SPEF_PREFIX)_fast.spef

set modes {func bist shift}
foreach mode $modes {
  load_mode $mode $spef_slow $spef_fast 0
  set before($mode) [mode_summary before $mode]
  puts "close: before $mode: $before($mode)"
}
step_done "timing before"

start_reroute
# the placer's grid is set up here, since a buffer inserted before one load is legalized
# at once and the uninitialized grid stops the tool
check_placement

# electrical limits
# pins are judged at slow with 15% margin, since the routes can still change; a long net keeps
# its route and gets a strong buffer at its driver, and a weak buffer is sized up. the repair
# before routing saw these nets on Steiner trees, while the router took them around macros at
# two or three times that length
load_mode func $spef_slow $spef_fast 0
set clock_network [clock_nets]
set pin_of_name [dict create]
foreach inst [$::block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pin_of_name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] $iterm
    }
  }
}

proc drive_limit {master} {
  if {[regexp {_([0-9]+)$} [$master getName] -> size]} {
    return [expr {0.3 * $size}]
  }
  return 0.3
}

set_max_transition [expr {0.85 * 2.5074}] [current_design]
set_max_capacitance 0.255 [current_design]
report_check_types -max_slew -max_capacitance -violators > $::report_dir/electrical_margin.rpt
set weak_nets [dict create]
set section ""
set channel [open $::report_dir/electrical_margin.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^max (slew|capacitance)$} $line -> section]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> name limit value]} {
    continue
  }
  if {[dict exists $pin_of_name $name]} {
    set net [[dict get $pin_of_name $name] getNet]
  } elseif {[set port [$::block findBTerm $name]] ne "NULL"} {
    set net [$port getNet]
  } else {
    error "close: pin $name of the electrical report not found"
  }
  if {[dict exists $clock_network [$net getName]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  # a pin with a limit of its own below the design's, such as a macro output, keeps it
  set own_limit [expr {$limit < 0.255 ? $limit : [drive_limit [[$driver getInst] getMaster]]}]
  if {$section eq "capacitance" && $value < 0.85 * $own_limit} {
    continue
  }
  dict set weak_nets [$net getName] $net
}
close $channel

# macro inputs with their own slew limit, which the report judges without margin
foreach inst [$::block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $clock_network [$net getName]]} continue
    set pin [sta_pin $iterm]
    if {[get_property $pin slew_max] > 0.85 * 0.5952} {
      dict set weak_nets [$net getName] $net
    }
  }
}

set sized 0
set buffered 0
dict for {name net} $weak_nets {
  set driver [driver_of $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size] && $size < 8} {
    set bigger sg13g2_${kind}_[expr {$size < 4 ? 4 : 8}]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    puts "close: $name driver [$inst getName] $master sized to $bigger"
    incr sized
    continue
  }
  set loads [loads_of $net]
  set buffer_name close_buffer_$buffered
  lassign [$driver getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] \
    -load_pins [lmap iterm $loads {sta_pin $iterm}] -location [list [um $x] [um $y]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts "close: $name driver [$inst getName] $master buffered with [llength $loads] loads"
  incr buffered
}
puts "close: [dict size $weak_nets] nets over the limits with margin, $sized drivers sized, $buffered buffered"
step_done "electrical"

# clock leaves
# a leaf whose flops see more than 0.17 ns of slew at slow, which keeps them within 150 ps
# at typical (typical slews are 1.2 to 1.6 times faster on these nets), is mended where it
# stands. the tree builder left some leaf buffers at the branch points of their gate's tree,
# up to 1.2 mm from their flops. the leaf buffer either moves to the centre of its flops, or
# each group of flops within 250 um gets a buffer at its centre
proc spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc clusters {iterms limit} {
  lassign [spread $iterms] width height
  if {[llength $iterms] < 2 || $width + $height <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap iterm $iterms {list [lindex [center [$iterm getInst]] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  concat [clusters [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}] $limit] \
    [clusters [lmap entry [lrange $keyed $half end] {lindex $entry 1}] $limit]
}

proc leaf_nets {} {
  set nets {}
  dict for {name net} [clock_nets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]] || [[$driver getInst] getPlacementStatus] ne "PLACED"} continue
    set flops 0
    set others 0
    foreach iterm [loads_of $net] {
      if {[is_flop [$iterm getInst]]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops && !$others} {
      lappend nets $net
    }
  }
  return $nets
}

# new clock nets are estimated with Metal4's values, since the router takes the long ones to
# Metal4 and Metal5, where the platform's clock average gives four times the resistance
proc load_close_mode {mode spef_slow spef_fast} {
  load_mode $mode $spef_slow $spef_fast
  set_wire_rc -clock -layer Metal4
  estimate_nets [changed_nets]
}

load_close_mode func $spef_slow $spef_fast
set leaf_limit 0.17

proc latest {iterms} {
  sta::worst_slack_cmd max
  tcl::mathfunc::max {*}[lmap iterm $iterms {clock_arrival $iterm slow}]
}

# both mends are tried on the timer, and the one that clears the slew with the earlier
# latest flop is kept
set moved_count 0
set split_count 0
set leaf_buffers 0
set slow_leaves 0
foreach net [leaf_nets] {
  set loads [loads_of $net]
  set slew_before [worst_slew $loads]
  if {$slew_before <= $leaf_limit} continue
  incr slow_leaves
  set latest_before [latest $loads]
  set inst [[driver_of $net] getInst]
  set input_net [[$inst findITerm A] getNet]

  set location [$inst getLocation]
  lassign [middle $loads] x y
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  estimate_nets [list $net $input_net]
  set moved [list [worst_slew $loads] [latest $loads]]
  $inst setLocation {*}$location
  estimate_nets [list $net $input_net]

  set buffers {}
  foreach part [clusters $loads 250] {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] \
      -load_pins [lmap iterm $part {sta_pin $iterm}] -location [middle $part] \
      -buffer_name clk_leaf_$leaf_buffers -net_name clk_leaf_${leaf_buffers}_net]
    incr leaf_buffers
    set buffer [$::block findInst [get_full_name $buffer]]
    lappend buffers $buffer
    estimate_nets [list [[$buffer findITerm X] getNet]]
  }
  estimate_nets [list $net]
  set split [list [worst_slew $loads] [latest $loads]]

  set move_fits [expr {[lindex $moved 0] <= $leaf_limit}]
  set split_fits [expr {[lindex $split 0] <= $leaf_limit}]
  if {$move_fits && (!$split_fits || [lindex $moved 1] <= [lindex $split 1])} {
    foreach buffer $buffers {
      remove_buffer $buffer
    }
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    dict set ::movable [$inst getName] 1
    estimate_nets [list $net $input_net]
    set action moved
    incr moved_count
  } else {
    set action "split by [llength $buffers]"
    incr split_count
  }
  puts [format "close: leaf %-40s %s, slew %.3f to %.3f ns, latest flop %.3f to %.3f ns (moved %.3f / %.3f, split %.3f / %.3f)" \
    [$net getName] $action $slew_before [worst_slew $loads] $latest_before [latest $loads] {*}$moved {*}$split]
}
set left 0
foreach net [leaf_nets] {
  if {[worst_slew [loads_of $net]] > $leaf_limit} {
    incr left
  }
}
puts "close: $slow_leaves leaf nets over $leaf_limit ns at slow, $moved_count leaf buffers moved, $split_count split, $left left over"
step_done "clock leaves"

# flop clock pins behind a net, through buffers, up to the next gate
proc gate_flops {net} {
  set flops {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] || [[$inst getMaster] isBlock]} continue
    if {[is_repeater $inst]} {
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend flops {*}[gate_flops [$output getNet]]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend flops $iterm
    }
  }
  return $flops
}

# the gate above a clock net
proc gate_above {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# group balance
# the pads ahead of each gate were chosen on placement estimates, and routing left some groups
# late: the gate of the latest clk_core sink loses its pad nearest the gate, one at a time,
# while that narrows the spread over every sink
proc clk_core_sinks {} {
  set sinks {}
  set queue [list [[$::block findBTerm clk_core] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_gate $inst]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {[is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$master isBlock] || [$master isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc sink_times {sinks} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $sinks {
    lappend times [list [clock_arrival $iterm slow] $iterm]
  }
  lsort -real -index 0 $times
}

# pads between a gate and the tree, nearest the gate first
proc gate_pads {gate} {
  set pads {}
  set net [[$gate findITerm CLK] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![string match clk_delay_* [$inst getName]] || [llength [loads_of $net]] != 1} break
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

set sinks [clk_core_sinks]
set times [sink_times $sinks]
set spread_before [expr {[lindex $times end 0] - [lindex $times 0 0]}]
set removed 0
while {1} {
  set spread [expr {[lindex $times end 0] - [lindex $times 0 0]}]
  set gate [gate_above [[lindex $times end 1] getNet]]
  if {$gate eq ""} break
  set pads [gate_pads $gate]
  if {![llength $pads]} break
  set pad [lindex $pads 0]
  set master [[$pad getMaster] getName]
  set location [center $pad]
  set pad_loads [lmap iterm [loads_of [[$pad findITerm X] getNet]] {sta_pin $iterm}]
  estimate_nets [list [remove_buffer $pad]]
  set times [sink_times $sinks]
  set new_spread [expr {[lindex $times end 0] - [lindex $times 0 0]}]
  if {$new_spread >= $spread} {
    set input_net [[$gate findITerm CLK] getNet]
    set buffer [insert_buffer -buffer_cell $master -net [sta::find_net [$input_net getName]] \
      -load_pins $pad_loads -location $location -buffer_name clk_pad -net_name clk_pad_net]
    estimate_nets [list $input_net [[[$::block findInst [get_full_name $buffer]] findITerm X] getNet]]
    set times [sink_times $sinks]
    break
  }
  puts [format "close: pad %s ahead of %s removed, clk_core sinks %.3f to %.3f ns at slow" \
    $master [$gate getName] [lindex $times 0 0] [lindex $times end 0]]
  incr removed
}
puts [format "close: %d pads removed, clk_core sinks spread %.3f ns before and %.3f ns after at slow" \
  $removed $spread_before [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
step_done "group balance"

# macro clock lead
# each port group's macro pins hang on one buffer on the gate's tree; its size, and plain
# buffers ahead of it, bring the lead over the gate's flops to 0.30 ns at slow. the lead at
# fast follows, at 0.4 to 0.55 of the slow lead on the routed tree, and is only kept from
# falling below 0.12 ns
sta::worst_slack_cmd max
proc lead_score {slow fast} {
  expr {abs($slow - 0.30) + 5.0 * max(0.0, $slow - 0.35) + 5.0 * max(0.0, 0.25 - $slow) + max(0.0, 0.12 - $fast)}
}

# the first round tunes the lead, and the second only mends what the first round's routes broke
set macro_count 0
foreach inst [$::block getInsts] {
  if {$round > 1} break
  if {![string match clk_macro_* [$inst getName]]} continue
  set macro_net [[output_of $inst] getNet]
  set macro_pins [loads_of $macro_net]
  set gate [gate_above [[$inst findITerm A] getNet]]
  if {$gate eq ""} {
    error "close: [$inst getName] is not behind a clock gate"
  }
  set flops [gate_flops [[$gate findITerm GCLK] getNet]]
  # every size is tried with no plain buffer ahead and with one, since a size step can move
  # the lead by 0.18 ns, and a second buffer is tried while the lead stays above the window
  set best ""
  set delays {}
  for {set added 0} {$added <= 2} {incr added} {
    if {$added == 2 && [lindex $best 3] <= 0.35} break
    if {$added} {
      set input [$inst findITerm A]
      set delay [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [[$input getNet] getName]] \
        -load_pins [list [sta_pin $input]] -location [center $inst] \
        -buffer_name clk_lead_$macro_count -net_name clk_lead_${macro_count}_net]
      set delay [$::block findInst [get_full_name $delay]]
      lappend delays $delay
      estimate_nets [list [[$delay findITerm A] getNet] [$input getNet]]
    }
    foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
      set slow [expr {[mean_arrival $flops slow] - [mean_arrival $macro_pins slow]}]
      set fast [expr {[mean_arrival $flops fast] - [mean_arrival $macro_pins fast]}]
      # a size that leaves the macro clock pins over 85% of their 0.595 ns slew limit is out
      set score [expr {[lead_score $slow $fast] + 10.0 * max(0.0, [worst_slew $macro_pins] - 0.85 * 0.5952)}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $added $cell $slow $fast]
      }
    }
  }
  lassign $best score added cell slow fast

  # plain buffers beyond the best count are taken out again
  foreach delay [lrange $delays $added end] {
    estimate_nets [list [remove_buffer $delay]]
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$cell] 0]
  estimate_nets [changed_nets]
  puts [format "close: %-14s behind %-40s %d buffers ahead, %s, lead %.3f ns slow, %.3f ns fast" \
    [$inst getName] [$gate getName] $added $cell $slow $fast]
  incr macro_count
}
puts "close: $macro_count macro clock buffers tuned"
step_done "macro lead"

# hold in every mode
foreach mode $modes {
  load_close_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin 0.03
  set mended [mend_hold]
  puts "close: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
  step_done "repair_timing hold $mode"
}

legalize_changed
step_done "detailed_placement"
finish_reroute
route_antennas
place_fill

write_layout $db_out $close_dir
extract_corners_fast_by_ratio $close_dir/after
file copy -force $close_dir/after_typ.spef $close_dir/hilsa_zb.spef
step_done "write and extract"

# timing from the new extraction
foreach mode $modes {
  load_mode $mode $close_dir/after_slow.spef $close_dir/after_fast.spef 0
  set after($mode) [mode_summary after $mode]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::report_dir/after_$mode.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 >> $::report_dir/after_$mode.rpt
}

# macro paths: hold into the macros at fast, setup from their outputs at slow
load_mode func $close_dir/after_slow.spef $close_dir/after_fast.spef 0
set macros [get_cells *.u_macro]
report_checks -path_delay min -scenes fast -to $macros -group_path_count 3 -endpoint_path_count 1 \
  > $::report_dir/after_macro_paths.rpt
report_checks -path_delay max -scenes slow -from $macros -group_path_count 3 -endpoint_path_count 1 \
  >> $::report_dir/after_macro_paths.rpt
report_checks -path_delay max -scenes slow -to $macros -group_path_count 3 -endpoint_path_count 1 \
  >> $::report_dir/after_macro_paths.rpt
step_done "timing after"

foreach mode $modes {
  puts "close: before $mode: $before($mode)"
}
foreach mode $modes {
  puts "close: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "close: times: [join $::step_times {, }]"
