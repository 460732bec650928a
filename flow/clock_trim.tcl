# revision C: clock trim stage after the second macro clock lead round
# after the two lead rounds of revision C's layout of the mended source the flops at slow
# spread from 2.619 to 2.953 ns, over the plan's 0.3 ns, and 14 of 44 macro clock pins lay
# outside the lead window. the latest leaves of the set 0 color gate sat behind pads that the
# balance rounds had put in on estimates, and the set 0 color macro pins led their flops by
# 0.22 ns, where the lead rounds found no swap that gains (runs/revision_c_flow.rst). this stage
#   - takes out the first pad above each leaf whose latest flop is past the window, where
#     every flop below the pad stays inside the window and setup keeps its floor,
#   - takes out the one buffer of a macro clock path whose lead is under the window that
#     brings the group's leads furthest inside the window and the skew limit,
# each tried on the estimates of the changed nets and put back when it fails, then repairs
# hold in every mode, routes the changed nets and extracts each corner, as the lead rounds do
source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl

set ::stage clock_trim
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]
set spef_prefix $::env(SPEF_PREFIX)
set spef_slow ${spef_prefix}_slow.spef
set spef_fast ${spef_prefix}_fast.spef

# the plan's lead window and skew limit, the balance rounds' flop window, the setup floor
set ::lead_low 0.25
set ::lead_high 0.35
set ::skew_limit 0.6
set ::flop_high 2.91
set ::flop_span 0.29
set ::setup_floor 0.25
set window_low 2.62
set window_high 2.91

read_db $db_in
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
record_layout
set ::movable [dict create]
step_done "load"

foreach mode {func bist shift} {
  load_mode $mode $spef_slow $spef_fast 0
  set before($mode) [mode_summary before $mode]
  puts "clock_trim: before $mode: $before($mode)"
}
step_done "timing before"

# new and resized clock nets are estimated with Metal4's values for the hold repair, as in
# the clock balance rounds
proc load_clock_mode {mode spef_slow spef_fast {estimate_changed 1}} {
  load_mode $mode $spef_slow $spef_fast $estimate_changed
  set_wire_rc -clock -layer Metal4
  if {$estimate_changed} {
    estimate_nets [changed_nets]
  }
}

start_reroute
check_placement
load_clock_mode func $spef_slow $spef_fast 0
# the resizer sets up the estimator's layer values for each corner on its first edit, and a
# single-net estimate before that crashes (see the clock balance rounds), so one buffer is put
# in and taken out again first, and the mode's parasitics are read again
set probe [lindex [loads_of [[$::block findBTerm clk_core] getNet]] 0]
set probe [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [[$probe getNet] getName]] \
  -load_pins [list [sta_pin $probe]] -location [center [$probe getInst]] -buffer_name clock_trim_probe \
  -net_name clock_trim_probe_net]
remove_buffer [$::block findInst [get_full_name $probe]]
load_clock_mode func $spef_slow $spef_fast 0
sta::worst_slack_cmd max
walk_tree
step_done "tree"

set all_flops {}
dict for {gate iterms} $::gate_flops {
  lappend all_flops {*}$iterms
}

proc refresh {} {
  estimate_nets [changed_nets]
  sta::worst_slack_cmd max
}

# flops below a net, through repeaters
proc flops_below {net} {
  set flops {}
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_dummy $inst] || [is_diode $inst]} continue
    if {[is_repeater $inst]} {
      lappend flops {*}[flops_below [[output_of $inst] getNet]]
    } elseif {[is_flop $inst]} {
      lappend flops $iterm
    }
  }
  return $flops
}

proc span_of {iterms} {
  set times [times_of $iterms slow]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc report_groups {tag} {
  dict for {gate pins} $::gate_macros {
    if {$gate eq ""} continue
    lassign [group_state $gate] margin line
    puts [format "clock_trim: %s %s margin %.3f ns, %s" $tag $gate $margin $line]
  }
}
set ::latest [tcl::mathfunc::max {*}[times_of $all_flops slow]]

# margin of a group to its bounds, and a line that describes it
proc group_state {gate} {
  sta::worst_slack_cmd max
  set flop_times [times_of [dict get $::gate_flops $gate] slow]
  set flop_mean [mean $flop_times]
  set macro_times [lmap pin [dict get $::gate_macros $gate] {clock_arrival_strict $pin slow}]
  set first_macro [tcl::mathfunc::min {*}$macro_times]
  set lead_min [expr {$flop_mean - [tcl::mathfunc::max {*}$macro_times]}]
  set lead_max [expr {$flop_mean - $first_macro}]
  set flop_min [tcl::mathfunc::min {*}$flop_times]
  set flop_max [tcl::mathfunc::max {*}$flop_times]
  set latest [expr {max($::latest, $flop_max)}]
  set setup [expr {[sta::worst_slack_scene [get_scenes slow] max] * 1e9}]
  set margin [tcl::mathfunc::min [expr {$lead_min - $::lead_low}] [expr {$::lead_high - $lead_max}] \
    [expr {$first_macro - ($latest - $::skew_limit)}] [expr {$::flop_high - $flop_max}] \
    [expr {$flop_min - ($latest - $::flop_span)}] [expr {$setup - $::setup_floor}]]
  list $margin [format "leads %.3f to %.3f ns, first macro pin %.3f ns, flops %.3f to %.3f ns, setup %+.3f ns" \
    $lead_min $lead_max $first_macro $flop_min $flop_max $setup]
}

# the buffers between the gate and the macro pins that serve the macro pins alone, driver
# first, and the net above them
proc macro_path {gate} {
  set pins [dict get $::gate_macros $gate]
  set path {}
  set net [[lindex $pins 0] getNet]
  set loads [llength $pins]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {![is_repeater $inst] || [fanout $net] > $loads} break
    lappend path $inst
    set net [[$inst findITerm A] getNet]
    set loads 1
  }
  list $path $net
}

set all_flops {}
dict for {gate iterms} $::gate_flops {
  lappend all_flops {*}$iterms
}
lassign [span_of $all_flops] first last
set ::latest $last
puts [format "clock_trim: flops at slow from %.3f to %.3f ns, spread %.3f ns" $first $last [expr {$last - $first}]]
report_groups before

# late leaves behind pads
# a leaf whose latest flop is past the window loses the first pad above it, tried on the
# estimates first: kept when every flop below the pad stays inside the window and setup at
# slow keeps its floor, else put back
proc try_bypass {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[output_of $inst] getNet]
  set loads [loads_of $out_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  refresh
  return [list $loads $out_net]
}
proc undo_bypass {loads out_net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out_net
  }
  # the restored net keeps the trial's estimate unless the parasitics are read again
  load_clock_mode func $::spef_slow $::spef_fast
  sta::worst_slack_cmd max
}
proc setup_now {} {
  expr {[sta::worst_slack_scene [get_scenes slow] max] * 1e9}
}
set ::spef_slow $spef_slow
set ::spef_fast $spef_fast

set taken 0
set leaf_latest [dict create]
dict for {name flops} $::leaf_flops {
  dict set leaf_latest $name [lindex [span_of $flops] 1]
}
set order [lsort -real -decreasing -index 1 [lmap {name time} $leaf_latest {list $name $time}]]
foreach entry $order {
  lassign $entry name time
  if {$time <= $window_high} break
  set leaf [$::block findInst $name]
  if {$leaf eq "NULL"} continue
  lassign [span_of [dict get $::leaf_flops $name]] leaf_first leaf_last
  if {$leaf_last <= $window_high} continue
  set inst $leaf
  set chosen ""
  while {1} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set inst [$driver getInst]
    if {[regexp {^(clock_leaf_pad|clk_delay)_} [$inst getName]]} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    puts [format "clock_trim: leaf %s at %.3f ns has no pad above it" $name $leaf_last]
    continue
  }
  set pad_name [$chosen getName]
  set pad_master [[$chosen getMaster] getName]
  set below [flops_below [[output_of $chosen] getNet]]
  lassign [span_of $below] below_first below_last
  lassign [try_bypass $chosen] loads out_net
  lassign [span_of $below] new_first new_last
  set setup [setup_now]
  set line [format "%s (%s) above leaf %s: %d flops from %.3f..%.3f to %.3f..%.3f ns, setup %+.3f ns" \
    $pad_name $pad_master $name [llength $below] $below_first $below_last $new_first $new_last $setup]
  if {$new_first >= $window_low + 0.005 && $new_last < $below_last && $setup >= $::setup_floor} {
    remove_buffer $chosen
    dict unset ::tree_gate $pad_name
    refresh
    puts "clock_trim: $line, taken out"
    incr taken
  } else {
    undo_bypass $loads $out_net
    puts "clock_trim: $line, kept"
  }
}
lassign [span_of $all_flops] first last
set ::latest $last
puts [format "clock_trim: %d pads taken out, flops at slow from %.3f to %.3f ns, spread %.3f ns" $taken $first $last [expr {$last - $first}]]
step_done "late leaves"

# short macro leads
# a group whose lead is under the window loses the buffer of its macro clock path, below the
# driver, that brings its leads furthest inside the window and the skew limit
proc lead_margin {gate} {
  set flop_mean [mean [times_of [dict get $::gate_flops $gate] slow]]
  set macro_times [lmap pin [dict get $::gate_macros $gate] {clock_arrival_strict $pin slow}]
  set lead_min [expr {$flop_mean - [tcl::mathfunc::max {*}$macro_times]}]
  set lead_max [expr {$flop_mean - [tcl::mathfunc::min {*}$macro_times]}]
  set first_macro [tcl::mathfunc::min {*}$macro_times]
  list [tcl::mathfunc::min [expr {$lead_min - $::lead_low}] [expr {$::lead_high - $lead_max}] \
    [expr {$first_macro - ($::latest - $::skew_limit)}]] $lead_min $lead_max
}
dict for {gate pins} $::gate_macros {
  if {$gate eq ""} continue
  lassign [lead_margin $gate] margin lead_min lead_max
  if {$lead_min >= $::lead_low} continue
  lassign [macro_path $gate] path split
  set best ""
  foreach inst [lrange $path 1 end] {
    lassign [try_bypass $inst] loads out_net
    lassign [lead_margin $gate] trial_margin trial_min trial_max
    set setup [setup_now]
    undo_bypass $loads $out_net
    if {$setup >= $::setup_floor && ($best eq "" || $trial_margin > [lindex $best 1])} {
      set best [list $inst $trial_margin $trial_min $trial_max]
    }
  }
  if {$best eq "" || [lindex $best 1] <= $margin} {
    puts [format "clock_trim: %s leads %.3f to %.3f ns, no buffer of its macro path gains" $gate $lead_min $lead_max]
    continue
  }
  lassign $best inst trial_margin trial_min trial_max
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  remove_buffer $inst
  refresh
  lassign [lead_margin $gate] new_margin new_min new_max
  puts [format "clock_trim: %s leads %.3f to %.3f ns, %s (%s) taken out, leads now %.3f to %.3f ns" \
    $gate $lead_min $lead_max $name $master $new_min $new_max]
}
step_done "macro leads"

# slow clock pins
# a repeater whose flop clock pins see more than 0.19 ns at slow, about 0.14 ns at typical
# against the 150 ps limit there, takes the next size up
set slew_limit 0.19
set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set slow_drivers [dict create]
foreach iterm $all_flops {
  set slew [get_property [sta_pin $iterm] slew_max]
  if {$slew <= $slew_limit} continue
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
  set name [[$driver getInst] getName]
  if {![dict exists $slow_drivers $name] || $slew > [dict get $slow_drivers $name]} {
    dict set slow_drivers $name $slew
  }
}
dict for {name slew} $slow_drivers {
  set master [[[$::block findInst $name] getMaster] getName]
  if {![dict exists $next_size $master]} {
    puts [format "clock_trim: %s (%s) drives clock pins at %.3f ns and has no larger size" $name $master $slew]
    continue
  }
  replace_cell [get_cells $name] [dict get $next_size $master]
  dict set ::movable $name 1
  refresh
  puts [format "clock_trim: %s from %s to %s, its clock pins from %.3f ns" $name $master [dict get $next_size $master] $slew]
}
step_done "clock pin slew"
report_groups estimated

# hold in every mode
foreach mode {func bist shift} {
  load_clock_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin 0.04
  set mended [mend_hold]
  puts "clock_trim: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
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

# timing and the groups from the new extraction
foreach mode {func bist shift} {
  load_mode $mode $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
  set after($mode) [mode_summary after $mode]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::report_dir/after_$mode.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 >> $::report_dir/after_$mode.rpt
}
load_mode func $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
sta::worst_slack_cmd max
walk_tree
set all_flops {}
dict for {gate iterms} $::gate_flops {
  lappend all_flops {*}$iterms
}
lassign [span_of $all_flops] first last
set ::latest $last
puts [format "clock_trim: after, flops at slow from %.3f to %.3f ns, spread %.3f ns, extracted" $first $last [expr {$last - $first}]]
set worst_slew 0.0
set worst_pin ""
foreach iterm $all_flops {
  set slew [get_property [sta_pin $iterm] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [[$iterm getInst] getName]
  }
}
puts [format "clock_trim: after, worst flop clock pin slew %.3f ns at slow (%s), extracted" $worst_slew $worst_pin]
report_groups after
step_done "timing after"

foreach mode {func bist shift} {
  puts "clock_trim: before $mode: $before($mode)"
}
foreach mode {func bist shift} {
  puts "clock_trim: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "clock_trim: times: [join $::step_times {, }]"
