# clock balance stage on the routed database
# the plan gives the flops 0.3 ns of the 0.6 ns skew and holds the macro clock pins 0.25 to
# 0.35 ns ahead of their gate's flops at slow. after the final ECO stage the flops' arrivals
# at slow spread over 0.52 ns: leaves that the tree builder hung on buffers up to 1.2 mm
# away arrive late, and whole gated groups arrive early. each round reads the last round's
# extraction and
#   - moves a late leaf buffer whose driver stands far from its flops onto a buffer of the
#     same gate's tree beside them, and takes out the buffers that then drive nothing,
#   - moves the flops of a leaf that is still late to neighbouring leaves, and takes out a
#     branch buffer left driving a single late leaf,
#   - puts pads ahead of the clock pin of a gate whose earliest flop is early, and ahead of
#     an early leaf buffer, while the latest flop behind them stays inside the window and
#     the paths that they launch have the room,
#   - from the second round, pads or shortens a macro clock path whose lead lies outside
#     its window,
# then repairs hold in every mode, routes the changed nets and extracts each corner
source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl

set ::stage clock_eco
set round $::env(ROUND)
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]

# the window of the flops' arrivals at slow, inside the plan's 0.3 ns with 0.01 ns to spare,
# and the macro lead window inside the plan's 0.25 to 0.35 ns
set window_low 2.62
set window_high 2.91
set lead_low 0.26
set lead_high 0.34
set pad_cell sg13g2_buf_2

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

foreach mode {func bist shift} {
  load_mode $mode $spef_slow $spef_fast 0
  set before($mode) [mode_summary before $mode]
  puts "clock_eco: before $mode: $before($mode)"
}
step_done "timing before"

# new and moved clock nets are estimated with Metal4's values, as in the closure stage, since
# the router takes the long ones to Metal4 and Metal5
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
# single-net estimate before that crashes, while a full estimate leaves a state that the
# hold repair refuses (EST-0104); so one buffer is put in and taken out again first
set probe [lindex [loads_of [[$::block findBTerm clk_core] getNet]] 0]
set probe [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [[$probe getNet] getName]] \
  -load_pins [list [sta_pin $probe]] -location [center [$probe getInst]] -buffer_name clock_eco_probe \
  -net_name clock_eco_probe_net]
remove_buffer [$::block findInst [get_full_name $probe]]
# the probe's net lost its extracted parasitics, which the mode's parasitics bring back
load_clock_mode func $spef_slow $spef_fast 0
sta::worst_slack_cmd max
walk_tree

proc flop_span {} {
  set times {}
  dict for {gate iterms} $::gate_flops {
    lappend times {*}[times_of $iterms slow]
  }
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

proc refresh {} {
  estimate_nets [changed_nets]
  sta::worst_slack_cmd max
}

lassign [flop_span] first last
puts [format "clock_eco: flops at slow from %.3f to %.3f ns, spread %.3f ns, window %.2f to %.2f" \
  $first $last [expr {$last - $first}] $window_low $window_high]
step_done "tree"

# late leaves far from their driver
# the tree builder clustered some readout flops 1.9 mm apart; the closure stage split such
# leaves, but their buffers still hang on a branch buffer up to 1.2 mm away. such a leaf
# buffer more than 600 um from its driver, or more than 350 um with its latest flop after the
# window, goes beside its flops when that flop is after the window or 0.15 ns after its gate's
# median, onto the buffer of the same gate's tree near them whose arrival,
# with a leaf stage of about 0.12 ns and 0.3 ns a millimetre of wire, comes closest to the
# gate's median flop and at most 0.1 ns after it
set rehomed 0
set ::removed 0
if {$round == 1} {
  set leaves {}
  dict for {name iterms} $::leaf_flops {
    set inst [$::block findInst $name]
    if {[is_leaf $inst]} {
      lappend leaves $inst
    }
  }
  # the buffers of a macro clock path keep the lead and take no flops
  proc drives_macro {inst} {
    set net [[output_of $inst] getNet]
    while {1} {
      set next ""
      foreach iterm [loads_of $net] {
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
          return 1
        }
        if {[is_repeater $load] && ![is_dummy $load] && ![is_diode $load]} {
          lappend next $load
        }
      }
      if {[llength $next] != 1} {
        return 0
      }
      set net [[output_of [lindex $next 0]] getNet]
    }
  }
  foreach leaf $leaves {
    set flops [dict get $::leaf_flops [$leaf getName]]
    set latest [tcl::mathfunc::max {*}[times_of $flops slow]]
    set input_net [[$leaf findITerm A] getNet]
    set driver [driver_of $input_net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} continue
    set centre [middle $flops]
    set reach [distance [center [$driver getInst]] $centre]
    if {$reach <= 350 || ($reach <= 600 && $latest <= $window_high)} continue
    set gate [dict get $::tree_gate [$leaf getName]]
    set target [median [times_of [dict get $::gate_flops $gate] slow]]
    if {$latest <= $window_high && $latest <= $target + 0.15} continue
    set best ""
    dict for {name owner} $::tree_gate {
      if {$owner ne $gate || $name eq [$leaf getName]} continue
      set candidate [$::block findInst $name]
      if {$candidate eq "NULL" || [is_leaf $candidate] || [drives_macro $candidate]} continue
      set output [[output_of $candidate] getNet]
      if {[fanout $output] >= 7 || $output eq $input_net} continue
      set gap [distance [center $candidate] $centre]
      if {$gap > 400} continue
      set estimate [expr {[clock_arrival_strict [output_of $candidate] slow] + 0.12 + 0.0003 * $gap}]
      if {$estimate > $target + 0.1} continue
      if {$best eq "" || abs($target - $estimate) < [lindex $best 0]} {
        set best [list [expr {abs($target - $estimate)}] $candidate $estimate $gap]
      }
    }
    if {$best eq ""} {
      puts [format "clock_eco: %s latest %.3f ns, no buffer of its tree near its flops" [$leaf getName] $latest]
      continue
    }
    lassign $best miss candidate estimate gap
    set room [capture_room $flops]
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect [[output_of $candidate] getNet]
    move_inst $leaf $centre
    foreach iterm [loads_of [[output_of $leaf] getNet]] {
      if {[is_dummy [$iterm getInst]]} {
        move_inst [$iterm getInst] $centre
      }
    }
    puts [format "clock_eco: %s from %s to %s %.0f um away, latest flop %.3f ns, estimate %.3f ns, gate median %.3f ns, %.3f ns of capture room" \
      [$leaf getName] [[$driver getInst] getName] [$candidate getName] $gap $latest $estimate $target $room]
    incr rehomed
    # buffers left driving nothing but diodes go, up the tree
    set net $input_net
    while {[fanout $net] == 0} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_repeater [$driver getInst]]} break
      set inst [$driver getInst]
      set upper [[$inst findITerm A] getNet]
      foreach iterm [loads_of $net] {
        set diode [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $diode
      }
      set name [$inst getName]
      [$inst findITerm A] disconnect
      [$inst findITerm X] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      dict unset ::tree_gate $name
      puts "clock_eco: $name drives nothing now and goes"
      incr ::removed
      set net $upper
    }
  }
  refresh
}
puts "clock_eco: $rehomed leaf buffers moved to a buffer near their flops, $::removed buffers taken out"
step_done "far leaves"

# late leaves
# a flop of a leaf that is still late goes to the nearest leaf of its gate within 150 um that
# has room, or a dummy load to give up, and ends 0.03 ns inside the window; a leaf buffer left
# with no flop goes with its dummy loads, as does a buffer ahead of it that then drives nothing
proc take_out_unloaded {net} {
  while {[fanout $net] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set inst [$driver getInst]
    set name [$inst getName]
    set upper [[$inst findITerm A] getNet]
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $load
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset ::tree_gate $name
    dict unset ::leaf_flops $name
    puts "clock_eco: $name drives nothing now and goes"
    incr ::removed
    set net $upper
  }
}
proc dummy_of {net} {
  foreach iterm [loads_of $net] {
    if {[is_dummy [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set moved_flops 0
set leaf_latest [dict create]
dict for {name flops} $::leaf_flops {
  dict set leaf_latest $name [tcl::mathfunc::max {*}[times_of $flops slow]]
}
dict for {name flops} $::leaf_flops {
  if {[dict get $leaf_latest $name] <= $window_high} continue
  set leaf [$::block findInst $name]
  if {$leaf eq "NULL" || ![is_leaf $leaf]} continue
  set gate [dict get $::tree_gate $name]
  set kept {}
  foreach flop $flops {
    set best ""
    dict for {other other_flops} $::leaf_flops {
      if {$other eq $name || [dict get $::tree_gate $other] ne $gate} continue
      if {[dict get $leaf_latest $other] > $window_high - 0.03} continue
      set other_inst [$::block findInst $other]
      if {$other_inst eq "NULL" || ![is_leaf $other_inst]} continue
      set other_net [[output_of $other_inst] getNet]
      if {[fanout $other_net] >= 8 && [dummy_of $other_net] eq ""} continue
      set gap [distance [center [$flop getInst]] [center $other_inst]]
      if {$gap <= 150 && ($best eq "" || $gap < [lindex $best 0])} {
        set best [list $gap $other_net $other]
      }
    }
    if {$best eq ""} {
      lappend kept $flop
      continue
    }
    lassign $best gap other_net other
    # a dummy load of the tree builder gives its place to the flop
    if {[fanout $other_net] >= 8} {
      set dummy [dummy_of $other_net]
      [$dummy findITerm A] disconnect
      odb::dbInst_destroy $dummy
    }
    $flop disconnect
    $flop connect $other_net
    dict lappend ::leaf_flops $other $flop
    puts [format "clock_eco: %s from %s to %s, %.0f um" [[$flop getInst] getName] $name $other $gap]
    incr moved_flops
  }
  dict set ::leaf_flops $name $kept
  if {![llength $kept]} {
    set net [[output_of $leaf] getNet]
    foreach iterm [loads_of $net] {
      if {[is_dummy [$iterm getInst]]} {
        set dummy [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $dummy
      }
    }
    take_out_unloaded $net
  }
}
set leaf_flops_now [dict create]
dict for {name flops} $::leaf_flops {
  if {[llength $flops] && [$::block findInst $name] ne "NULL"} {
    dict set leaf_flops_now $name $flops
  }
}
set ::leaf_flops $leaf_flops_now

# a branch buffer left driving a single late leaf adds a stage for nothing, and goes
set bypassed 0
dict for {name flops} $::leaf_flops {
  set leaf [$::block findInst $name]
  if {[tcl::mathfunc::max {*}[times_of $flops slow]] <= $window_high} continue
  set net [[$leaf findITerm A] getNet]
  set driver [driver_of $net]
  if {$driver eq "" || [fanout $net] != 1} continue
  set inst [$driver getInst]
  if {![is_repeater $inst] || [regexp {pad|lead|macro} [$inst getName]]} continue
  puts "clock_eco: [$inst getName] drives only leaf $name and goes"
  dict unset ::tree_gate [$inst getName]
  remove_buffer $inst
  incr bypassed
}
refresh
puts "clock_eco: $moved_flops flops of late leaves moved to a neighbouring leaf, $bypassed branch buffers with a single leaf taken out"
step_done "late leaves"

# pads ahead of early gates and leaves
# a pad is an sg13g2_buf_2 beside the clock pin that it delays, about 0.12 ns at slow. a gate
# whose earliest flop is before the window takes one pad at a time while its earliest flop
# stays before the window, its latest stays inside it and the paths that its flops launch
# keep 0.08 ns of room; a pad that takes the latest flop past the window comes out again.
# a leaf of a gate or of the ungated tree is then padded on the same terms. the pads are
# made in the database directly, since the resizer's buffer insertion refuses the mix of
# extracted and estimated parasitics here
set ::pad_count 0
set pad_master [[ord::get_db] findMaster $pad_cell]
proc add_pad {pin_iterm inst prefix} {
  # an earlier round's pads keep their names
  while {[$::block findInst ${prefix}_$::pad_count] ne "NULL"} {
    incr ::pad_count
  }
  set name ${prefix}_$::pad_count
  incr ::pad_count
  set pad [odb::dbInst_create $::block $::pad_master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  set input_net [$pin_iterm getNet]
  $pin_iterm disconnect
  [$pad findITerm A] connect $input_net
  [$pad findITerm X] connect $net
  $pin_iterm connect $net
  lassign [center $inst] x y
  $pad setLocation [dbu $x] [dbu $y]
  $pad setPlacementStatus PLACED
  dict set ::movable $name 1
  return $pad
}

# a pad of this stage just ahead of a pin
proc own_pad {iterm} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || ![string match clock_*pad_* [[$driver getInst] getName]] || [fanout [$iterm getNet]] != 1} {
    return ""
  }
  $driver getInst
}

proc span_of {flops} {
  set times [times_of $flops slow]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# pads ahead of one clock pin; returns the number added, or minus the number taken out
proc pad_pin {label pin_iterm inst flops prefix} {
  lassign [span_of $flops] earliest latest
  set first [list $earliest $latest]
  set added 0
  if {$latest > $::window_high} {
    set pad [own_pad $pin_iterm]
    if {$pad eq ""} {
      return 0
    }
    remove_buffer $pad
    refresh
    lassign [span_of $flops] earliest latest
    puts [format "clock_eco: %s flops %.3f to %.3f ns, one pad out, now %.3f to %.3f ns" $label {*}$first $earliest $latest]
    return -1
  }
  set room [launch_room $flops]
  while {$earliest < $::window_low && $latest + 0.11 <= $::window_high && $room >= 0.12 * ($added + 1) + 0.08} {
    add_pad $pin_iterm $inst $prefix
    refresh
    incr added
    lassign [span_of $flops] new_earliest new_latest
    if {$new_latest > $::window_high} {
      remove_buffer [own_pad $pin_iterm]
      refresh
      incr added -1
      break
    }
    lassign [list $new_earliest $new_latest] earliest latest
  }
  if {$added || [lindex $first 0] < $::window_low} {
    puts [format "clock_eco: %s flops %.3f to %.3f ns, %d pads, now %.3f to %.3f ns, %.3f ns of launch room before" \
      $label {*}$first $added $earliest $latest $room]
  }
  return $added
}

set pads 0
set pads_out 0
dict for {gate flops} $::gate_flops {
  if {$gate eq ""} continue
  set inst [$::block findInst $gate]
  set count [pad_pin $gate [$inst findITerm CLK] $inst $flops clock_pad]
  if {$count > 0} {incr pads $count} else {incr pads_out [expr {-$count}]}
}
puts "clock_eco: $pads pads ahead of early gates"
step_done "gate pads"

set leaf_pads 0
dict for {name flops} $::leaf_flops {
  set leaf [$::block findInst $name]
  if {$leaf eq "NULL"} continue
  set count [pad_pin "leaf $name" [$leaf findITerm A] $leaf $flops clock_leaf_pad]
  if {$count > 0} {incr leaf_pads $count} else {incr pads_out [expr {-$count}]}
}
puts "clock_eco: $leaf_pads pads ahead of early leaves, $pads_out pads of earlier rounds out"
step_done "leaf pads"

# macro clock lead
# from the second round, on the extraction of the round before: where a port group's macro
# pins lead its flops by more than the window at slow, a pad of about 0.12 ns goes ahead of
# the group's macro clock path if the shortest lead stays inside the window; where they lead
# by less, a plain buffer of the path (0.12 to 0.14 ns) comes out if the longest lead stays
# inside it, and otherwise the group's earliest leaves take a pad each until the mean of its
# flops has moved far enough. the timer's estimate for a resized or moved macro clock net
# differs from its extraction by up to 0.1 ns, so no size is changed on it
proc lead_of {gate pins corner} {
  set flop_mean [mean [times_of [dict get $::gate_flops $gate] $corner]]
  set leads [lmap pin $pins {expr {$flop_mean - [clock_arrival_strict $pin $corner]}}]
  list [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}
set tuned 0
dict for {gate pins} $::gate_macros {
  if {$gate eq "" || $round == 1} continue
  lassign [lead_of $gate $pins slow] low high
  if {$low >= $lead_low && $high <= $lead_high} continue
  # the buffers between the gate and the macro pins that serve the macro pins alone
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
  set change "no change"
  if {$high > $lead_high && $low - 0.12 >= $lead_low && [llength $path]} {
    set top [lindex $path end]
    set pad [add_pad [$top findITerm A] $top clock_lead_pad]
    set change "[$pad getName] ahead of [$top getName]"
    incr tuned
  } elseif {$low < $lead_low && $high + 0.14 <= $lead_high} {
    foreach inst $path {
      if {[regexp {^(clk_lead|clock_lead_pad)_} [$inst getName]]} {
        set change "[$inst getName] out"
        remove_buffer $inst
        incr tuned
        break
      }
    }
  } elseif {$low < $lead_low} {
    # short by less than a buffer: the group's earliest leaves take a pad each, which moves
    # the mean of its flops later by 0.12 ns times their share of the group's flops
    set group [dict get $::gate_flops $gate]
    set need [expr {$lead_low + 0.005 - $low}]
    set leaves {}
    dict for {name flops} $::leaf_flops {
      if {[dict get $::tree_gate $name] eq $gate} {
        lappend leaves [list {*}[span_of $flops] $name]
      }
    }
    set padded {}
    foreach entry [lsort -real -index 0 $leaves] {
      lassign $entry earliest latest name
      if {$need <= 0} break
      set flops [dict get $::leaf_flops $name]
      set step [expr {0.12 * [llength $flops] / [llength $group]}]
      if {$high + $lead_low + 0.005 - $low - $need + $step > $lead_high} continue
      if {$latest + 0.12 > $::window_high || [launch_room $flops] < 0.2} continue
      set leaf [$::block findInst $name]
      add_pad [$leaf findITerm A] $leaf clock_leaf_pad
      set need [expr {$need - $step}]
      lappend padded $name
      incr tuned
    }
    set change "pads ahead of [llength $padded] early leaves of the group"
  }
  puts [format "clock_eco: %s macro lead %.3f to %.3f ns at slow, %s" $gate $low $high $change]
}
refresh
sta::worst_slack_cmd max
puts "clock_eco: $tuned macro clock paths changed"
lassign [flop_span] first last
puts [format "clock_eco: flops at slow from %.3f to %.3f ns, spread %.3f ns, on estimates for the changed nets" \
  $first $last [expr {$last - $first}]]
step_done "macro lead"

# hold in every mode
foreach mode {func bist shift} {
  load_clock_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin 0.03
  set mended [mend_hold]
  puts "clock_eco: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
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

# timing and the flops' spread from the new extraction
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
lassign [flop_span] first last
puts [format "clock_eco: flops at slow from %.3f to %.3f ns, spread %.3f ns, extracted" $first $last [expr {$last - $first}]]
step_done "timing after"

foreach mode {func bist shift} {
  puts "clock_eco: before $mode: $before($mode)"
}
foreach mode {func bist shift} {
  puts "clock_eco: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "clock_eco: times: [join $::step_times {, }]"
