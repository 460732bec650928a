# revision B: macro clock lead rounds on the clock stage's database, on its corner parasitics
# after the three clock balance rounds the own clock-tree check at slow found 13 of 44 macro
# clock pins leading their gate's flops by 0.351 to 0.408 ns, over the plan's 0.25 to 0.35 ns,
# and the earliest of them (set 0 depth port B) set the skew over every sink to 0.642 ns
# against 0.6 ns (runs/revision_b_clock.rst). a group's macro pins spread by up to 0.08 ns
# among themselves, since one buffer drives the three macros of a row over 745 um of wire each
# way, and a pad of about 0.12 ns, or a buffer beside one macro's pins (about 0.2 ns), moves
# a group past the window.
# this stage sets such a group with cells swapped in place, which the timer judges on the
# extracted wires that the swap keeps: the delay cells and the driver of the group's macro
# clock path, the top two levels of the buffers that feed its flops, and, in the last step,
# its leaf buffers. for each group whose margin to its bounds is under 0.01 ns it tries every
# single swap and every pair of swaps on the path and the top levels, then adds one swap at a
# time while the margin grows, leaves included, and keeps the best set if it gains at least
# 0.003 ns. the bounds, all at slow on the func mode:
#   - every macro pin's lead over the mean of its gate's flops within 0.25 to 0.35 ns,
#   - every macro pin at most 0.6 ns before the latest flop of the block (the skew limit),
#   - the group's flops within 2.91 ns and no earlier than 0.29 ns before the latest flop,
#   - setup at slow at least +0.25 ns (the goal is +0.20 ns).
# the stage then repairs hold in every mode, legalizes the swapped cells, routes their nets
# and extracts each corner, so that the next round reads the new extraction. a round with
# no swap writes the database unchanged and carries the extraction over.
source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl

set ::stage clock_lead
set round $::env(ROUND)
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]
set spef_prefix $::env(SPEF_PREFIX)
set spef_slow ${spef_prefix}_slow.spef
set spef_fast ${spef_prefix}_fast.spef

# the plan's lead window and skew limit, the flop window of the balance rounds, the setup floor
set ::lead_low 0.25
set ::lead_high 0.35
set ::skew_limit 0.6
set ::flop_high 2.91
set ::flop_span 0.29
set ::setup_floor 0.25
# a group is worked on below this margin, and a set of swaps is kept for this gain
set act_margin 0.01
set min_gain 0.003
# the cells that a swap may choose: the macro driver keeps its strength or more, the delay
# cells of the path take a buffer or the smallest delay cell, the tree's top levels a buffer
set driver_cells {sg13g2_buf_8 sg13g2_buf_16}
set delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}
set root_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set branch_cells {sg13g2_buf_8 sg13g2_buf_16}
set leaf_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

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
  puts "clock_lead: before $mode: $before($mode)"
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
  -load_pins [list [sta_pin $probe]] -location [center [$probe getInst]] -buffer_name clock_lead_probe \
  -net_name clock_lead_probe_net]
remove_buffer [$::block findInst [get_full_name $probe]]
load_clock_mode func $spef_slow $spef_fast 0
sta::worst_slack_cmd max
walk_tree
step_done "tree"

set all_flops {}
dict for {gate iterms} $::gate_flops {
  lappend all_flops {*}$iterms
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

proc master_of {name} {
  [[$::block findInst $name] getMaster] getName
}

# swaps given as name and cell; returns the swaps that undo them
proc swap_cells {swaps} {
  set undo {}
  foreach {name cell} $swaps {
    lappend undo $name [master_of $name]
    replace_cell [get_cells $name] $cell
  }
  return $undo
}

proc knobs_of {names cells} {
  set knobs {}
  foreach name $names {
    foreach cell $cells {
      if {$cell ne [master_of $name]} {
        lappend knobs [list $name $cell]
      }
    }
  }
  return $knobs
}

proc try_swaps {gate swaps} {
  set undo [swap_cells $swaps]
  set state [group_state $gate]
  swap_cells $undo
  return $state
}

set swapped 0
set report [open $::report_dir/clock_lead_$round.txt w]
dict for {gate pins} $::gate_macros {
  if {$gate eq ""} continue
  lassign [group_state $gate] margin line
  puts $report [format "%s: margin %.3f ns, %s" $gate $margin $line]
  if {$margin >= $act_margin} continue
  lassign [macro_path $gate] path split
  if {![llength $path]} {
    puts "clock_lead: $gate has no buffer of its own on its macro clock path"
    continue
  }
  set coarse [knobs_of [list [[lindex $path 0] getName]] $driver_cells]
  lappend coarse {*}[knobs_of [lmap inst [lrange $path 1 end] {$inst getName}] $delay_cells]
  set roots {}
  set branches {}
  foreach iterm [loads_of $split] {
    set inst [$iterm getInst]
    if {[lsearch -exact $path $inst] >= 0 || ![is_repeater $inst]} continue
    lappend roots [$inst getName]
    foreach load [loads_of [[output_of $inst] getNet]] {
      if {[is_repeater [$load getInst]] && ![dict exists $::leaf_flops [[$load getInst] getName]]} {
        lappend branches [[$load getInst] getName]
      }
    }
  }
  lappend coarse {*}[knobs_of $roots $root_cells] {*}[knobs_of $branches $branch_cells]
  set leaves {}
  dict for {name flops} $::leaf_flops {
    if {[dict get $::tree_gate $name] eq $gate} {
      lappend leaves $name
    }
  }
  set fine [knobs_of $leaves $leaf_cells]

  # every single swap and pair of the path and top levels
  set best [list $margin {} $line]
  set tried 0
  set count [llength $coarse]
  for {set i -1} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set swaps [lindex $coarse $j]
      if {$i >= 0} {
        if {[lindex $coarse $i 0] eq [lindex $coarse $j 0]} continue
        set swaps [concat [lindex $coarse $i] $swaps]
      }
      lassign [try_swaps $gate $swaps] new_margin new_line
      incr tried
      if {$new_margin > [lindex $best 0] + 1e-6} {
        set best [list $new_margin $swaps $new_line]
      }
    }
  }
  # then one swap at a time, leaves included, while the margin grows
  while {1} {
    set base [lindex $best 1]
    set step_best $best
    foreach knob [concat $coarse $fine] {
      if {[dict exists $base [lindex $knob 0]]} continue
      set swaps [concat $base $knob]
      lassign [try_swaps $gate $swaps] new_margin new_line
      incr tried
      if {$new_margin > [lindex $step_best 0] + 0.001} {
        set step_best [list $new_margin $swaps $new_line]
      }
    }
    if {$step_best eq $best} break
    set best $step_best
  }
  lassign $best new_margin swaps new_line
  if {$new_margin >= $margin + $min_gain} {
    swap_cells $swaps
    foreach {name cell} $swaps {
      dict set ::movable $name 1
    }
    incr swapped [expr {[llength $swaps] / 2}]
    set change "swaps [join $swaps { }]"
  } else {
    set change "no swap gains $min_gain ns"
  }
  puts [format "clock_lead: %s margin %.3f ns (%s), %d sets tried, %s, margin now %.3f ns (%s)" \
    $gate $margin $line $tried $change [expr {$new_margin >= $margin + $min_gain ? $new_margin : $margin}] \
    [expr {$new_margin >= $margin + $min_gain ? $new_line : $line}]]
  puts $report "  $change"
}
close $report
sta::worst_slack_cmd max
puts "clock_lead: $swapped cells swapped"
step_done "macro lead"

if {$swapped == 0} {
  # nothing to route: the database and the extraction carry over
  write_layout $db_out $eco_dir
  foreach corner {slow typ fast} {
    file copy -force ${spef_prefix}_$corner.spef $eco_dir/after_$corner.spef
  }
  file copy -force $eco_dir/after_typ.spef $eco_dir/hilsa_zb.spef
  set ::antenna_count 0
  set ::drc_count 0
  step_done "write"
} else {
  # hold in every mode
  foreach mode {func bist shift} {
    load_clock_mode $mode $spef_slow $spef_fast
    repair_timing -hold -hold_margin 0.04
    set mended [mend_hold]
    puts "clock_lead: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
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
}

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
set ::latest [tcl::mathfunc::max {*}[times_of $all_flops slow]]
dict for {gate pins} $::gate_macros {
  if {$gate eq ""} continue
  lassign [group_state $gate] margin line
  puts [format "clock_lead: after %s margin %.3f ns, %s" $gate $margin $line]
}
step_done "timing after"

foreach mode {func bist shift} {
  puts "clock_lead: before $mode: $before($mode)"
}
foreach mode {func bist shift} {
  puts "clock_lead: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "clock_lead: times: [join $::step_times {, }]"
