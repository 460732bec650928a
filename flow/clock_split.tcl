# revision B: clock-pin slew on the routed database, before the clock balance rounds
# the sign-off holds every clock pin to 0.15 ns of slew at typical. on revision B's routed
# database 39 flop clock pins miss it: the tree builder gave the set 0 coarse port A gate's
# flops level-3 sg13g2_buf_8 leaves that each drive seven flops over up to 790 um, and hung
# single flops of the set 0 colour gate on branch nets that also feed six buffers over
# 800 um. slews at slow run 1.35 to 1.55 times those at typical here, so a flop clock
# pin over 0.18 ns at slow (about 0.13 ns at typical) is mended:
#   - a flop on a branch net moves to the nearest leaf net of the same gate that has room
#     (fewer than eight loads, not a macro clock path) within 250 um, so that it keeps the
#     gate's depth; with no such leaf it gets a leaf of its own, a copy of its branch
#     buffer beside it on the branch net, which also puts it at the leaves' depth
#   - a leaf buffer whose flops miss moves to their middle when it stands more than 100 um
#     from it, with its dummy loads; where the flops lie in two groups more than 150 um
#     apart along the longer side of their box, the smaller group goes to another leaf of
#     the gate with room, or to a copy of the leaf at its middle. the buffers that drive
#     moved leaves then go to the middle of their loads. making the leaves sg13g2_buf_16 in
#     place was tried on this database first and left 30 pins over (worst 0.265 ns), since
#     the long leaf wire, not the driver, sets most of the slew
#   - a copy of a leaf is fed at its depth from a net with fewer than eight loads (the
#     Liberty fanout limit) and a buf_8, buf_16 or clock gate driving it, copying the buffer
#     above where the net is full or its driver weak: a first version fed the colour leaf's
#     copy from a tree-stage delay pad (sg13g2_buf_2), which the first balance round then
#     loaded further, and two of the gate's leaves came out 0.2 ns late
# then hold is repaired in every mode, the changed nets are routed and every corner is
# extracted, as in the clock balance rounds that follow
source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/clock_procs.tcl
source flow/eco_procs.tcl

set ::stage clock_split
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]

set slew_limit 0.18
set leaf_reach 250
set leaf_reach_move 100
set split_gap 150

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
  puts "clock_split: before $mode: $before($mode)"
}
step_done "timing before"

start_reroute
check_placement
load_mode func $spef_slow $spef_fast 0
# as in the clock balance rounds: the resizer sets up the estimator's layer values on its
# first edit, and a single-net estimate before that crashes, so a probe buffer goes in and
# out first, and the mode is read again for the probe's net
set probe [lindex [loads_of [[$::block findBTerm clk_core] getNet]] 0]
set probe [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [[$probe getNet] getName]] \
  -load_pins [list [sta_pin $probe]] -location [center [$probe getInst]] -buffer_name clock_split_probe \
  -net_name clock_split_probe_net]
remove_buffer [$::block findInst [get_full_name $probe]]
load_mode func $spef_slow $spef_fast 0
sta::worst_slack_cmd max
walk_tree

proc clock_slew {iterm} {
  get_property [sta_pin $iterm] slew_max
}

# the flop clock pins over the limit, by the net that they hang on
set over [dict create]
set worst_before 0.0
dict for {gate flops} $::gate_flops {
  foreach flop $flops {
    set slew [clock_slew $flop]
    set worst_before [expr {max($worst_before, $slew)}]
    if {$slew > $slew_limit} {
      dict lappend over [[$flop getNet] getName] $flop
    }
  }
}
puts [format "clock_split: %d flop clock pins over %.2f ns at slow on %d nets, worst %.3f ns" \
  [llength [concat {*}[dict values $over]]] $slew_limit [dict size $over] $worst_before]

# the buffers of a macro clock path take no flops
proc feeds_macro {net} {
  foreach iterm [loads_of $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc is_branch {net} {
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst] || ([is_repeater $inst] && ![is_dummy $inst] && ![is_diode $inst])} {
      return 1
    }
  }
  return 0
}

# the nearest leaf of a gate, other than one buffer's, with room for a flop (fewer than eight
# loads, not a macro clock path) within the reach: its distance, net and name, or nothing
proc room_leaf {flop gate exclude} {
  set best ""
  dict for {leaf_name candidate_flops} $::leaf_flops {
    if {$leaf_name eq $exclude || [dict get $::tree_gate $leaf_name] ne $gate} continue
    set leaf [$::block findInst $leaf_name]
    if {$leaf eq "NULL" || ![is_leaf $leaf]} continue
    set leaf_net [[output_of $leaf] getNet]
    if {[fanout $leaf_net] >= 8 || [feeds_macro $leaf_net]} continue
    set gap [distance [center [$flop getInst]] [center $leaf]]
    if {$gap <= $::leaf_reach && ($best eq "" || $gap < [lindex $best 0])} {
      set best [list $gap $leaf_net $leaf_name]
    }
  }
  return $best
}

# a net at the depth of a buffer's input that can take one more load: the buffer's own input
# net while it has fewer than eight loads (the Liberty fanout limit), else the output of a
# copy of that net's driver beside the driver, fed the same way; a clock gate above ends the
# climb, and the buffer's own output then feeds, a stage deeper, for the balance rounds
set ::copies 0
set ::copy_feed [dict create]
proc new_copy {buffer input_net location} {
  while {[$::block findInst clock_split_$::copies] ne "NULL"} {
    incr ::copies
  }
  set name clock_split_$::copies
  incr ::copies
  set copy [odb::dbInst_create $::block [$buffer getMaster] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect $input_net
  [output_of $copy] connect $net
  lassign $location x y
  $copy setLocation [dbu $x] [dbu $y]
  $copy setPlacementStatus PLACED
  dict set ::movable $name 1
  return $copy
}

proc strong_driver {net} {
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  expr {[is_gate $inst] || [regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]}
}

proc feed_net {buffer} {
  set net [[$buffer findITerm A] getNet]
  if {[fanout $net] < 8 && [strong_driver $net]} {
    return [list $net "from the input net of [$buffer getName]"]
  }
  set driver [driver_of $net]
  if {$driver ne "" && [is_repeater [$driver getInst]]} {
    set upper [$driver getInst]
    lassign [feed_net $upper] upper_net how
    set copy [new_copy $upper $upper_net [center $upper]]
    return [list [[output_of $copy] getNet] "through [$copy getName], a copy of [$upper getName] beside it fed $how"]
  }
  list [[output_of $buffer] getNet] "from the output of [$buffer getName], one stage deeper"
}

# a copy of a clock buffer for some of its loads, at a point
proc copy_buffer {buffer loads location} {
  lassign [feed_net $buffer] input_net how
  set copy [new_copy $buffer $input_net $location]
  set net [[output_of $copy] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  dict set ::copy_feed [$copy getName] $how
  return $copy
}

set moved 0
set copied 0
set centred 0
set drivers_moved [dict create]
dict for {name flops} $over {
  set net [$::block findNet $name]
  set driver [driver_of $net]
  if {$driver eq "" || ![is_repeater [$driver getInst]]} {
    puts "clock_split: $name is not driven by a clock buffer, left as it is"
    continue
  }
  set buffer [$driver getInst]
  if {[is_branch $net]} {
    set gate [dict get $::tree_gate [$buffer getName]]
    foreach flop $flops {
      set slew [clock_slew $flop]
      set best [room_leaf $flop $gate [$buffer getName]]
      if {$best ne ""} {
        lassign $best gap leaf_net leaf_name
        $flop disconnect
        $flop connect $leaf_net
        dict lappend ::leaf_flops $leaf_name $flop
        puts [format "clock_split: %s %.3f ns on branch net %s, to leaf %s %.0f um away" \
          [[$flop getInst] getName] $slew $name $leaf_name $gap]
        incr moved
      } else {
        # a leaf of its own on the branch net, which puts the flop at the depth of its
        # gate's other leaves
        set copy [new_copy $buffer $net [center [$flop getInst]]]
        $flop disconnect
        $flop connect [[output_of $copy] getNet]
        puts [format "clock_split: %s %.3f ns on branch net %s, no leaf of its gate within %d um, a leaf %s of its own beside it on the branch net" \
          [[$flop getInst] getName] $slew $name $::leaf_reach [$copy getName]]
        incr copied
      }
    }
    continue
  }
  # a leaf net: its flops in order along the longer side of their box
  set all {}
  foreach iterm [loads_of $net] {
    if {[is_flop [$iterm getInst]]} {
      lappend all $iterm
    }
  }
  set worst [tcl::mathfunc::max {*}[lmap flop $all {clock_slew $flop}]]
  set xs [lmap iterm $all {lindex [center [$iterm getInst]] 0}]
  set ys [lmap iterm $all {lindex [center [$iterm getInst]] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -index 1 [lmap iterm $all {list $iterm [lindex [center [$iterm getInst]] $axis]}]]
  set extent [expr {[lindex $order end 1] - [lindex $order 0 1]}]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $order]} {incr i} {
    set gap [expr {[lindex $order $i 1] - [lindex $order [expr {$i - 1}] 1]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set kept $all
  set change ""
  if {$widest > $split_gap} {
    # the smaller group goes to other leaves of the gate with room, or to a copy of the leaf
    set low [lmap entry [lrange $order 0 [expr {$cut - 1}]] {lindex $entry 0}]
    set high [lmap entry [lrange $order $cut end] {lindex $entry 0}]
    if {[llength $low] >= [llength $high]} {
      lassign [list $low $high] kept given
    } else {
      lassign [list $high $low] kept given
    }
    set gate [dict get $::tree_gate [$buffer getName]]
    set left {}
    foreach flop $given {
      set target [room_leaf $flop $gate [$buffer getName]]
      if {$target eq ""} {
        lappend left $flop
        continue
      }
      lassign $target gap leaf_net leaf_name
      $flop disconnect
      $flop connect $leaf_net
      dict lappend ::leaf_flops $leaf_name $flop
      lappend change [format "%s to leaf %s %.0f um away" [[$flop getInst] getName] $leaf_name $gap]
      incr moved
    }
    if {[llength $left]} {
      set copy [copy_buffer $buffer $left [middle $left]]
      lappend change "[llength $left] flops to [$copy getName] fed [dict get $::copy_feed [$copy getName]]"
      incr copied
    }
    set change "cut at a [format %.0f $widest] um gap, [join $change {, }]; "
  }
  set reach [distance [center $buffer] [middle $kept]]
  if {$reach > $leaf_reach_move} {
    move_inst $buffer [middle $kept]
    foreach iterm [loads_of $net] {
      if {[is_dummy [$iterm getInst]]} {
        move_inst [$iterm getInst] [middle $kept]
      }
    }
    dict set drivers_moved [[[driver_of [[$buffer findITerm A] getNet]] getInst] getName] 1
    set change "${change}buffer [$buffer getName] moved [format %.0f $reach] um to the middle of its [llength $kept] flops"
    incr centred
  } else {
    set change "${change}buffer [$buffer getName] [format %.0f $reach] um from its flops, left in place"
  }
  puts [format "clock_split: leaf %s, %d flops over %.0f um %s, worst %.3f ns: %s" \
    $name [llength $all] $extent [expr {$axis ? "upright" : "across"}] $worst $change]
}

# a buffer whose leaves moved goes to the middle of its loads, so that its net does not
# reach out to every leaf from where the leaves were
foreach name [dict keys $drivers_moved] {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![is_repeater $inst]} continue
  set loads {}
  foreach iterm [loads_of [[output_of $inst] getNet]] {
    if {![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  set reach [distance [center $inst] [middle $loads]]
  move_inst $inst [middle $loads]
  puts [format "clock_split: %s moved %.0f um to the middle of its %d loads" $name $reach [llength $loads]]
}
estimate_nets [changed_nets]
sta::worst_slack_cmd max
puts "clock_split: $moved flops moved to a leaf of their gate, $copied buffer copies, $centred leaf buffers moved to their flops, [dict size $drivers_moved] buffers above them moved"
step_done "split"

# hold in every mode
foreach mode {func bist shift} {
  load_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin 0.03
  set mended [mend_hold]
  puts "clock_split: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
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

# timing and the clock pins' slew from the new extraction
foreach mode {func bist shift} {
  load_mode $mode $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
  set after($mode) [mode_summary after $mode]
}
load_mode func $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
sta::worst_slack_cmd max
walk_tree
set worst_after 0.0
set still 0
dict for {gate flops} $::gate_flops {
  foreach flop $flops {
    set slew [clock_slew $flop]
    set worst_after [expr {max($worst_after, $slew)}]
    if {$slew > $slew_limit} {
      incr still
      puts [format "clock_split: still over: %s %.3f ns" [[$flop getInst] getName] $slew]
    }
  }
}
puts [format "clock_split: flop clock pins at slow, extracted: worst %.3f ns before, %.3f ns after, %d over %.2f ns" \
  $worst_before $worst_after $still $slew_limit]
step_done "timing after"

foreach mode {func bist shift} {
  puts "clock_split: before $mode: $before($mode)"
}
foreach mode {func bist shift} {
  puts "clock_split: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "clock_split: times: [join $::step_times {, }]"
