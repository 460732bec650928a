source flow/kit.tcl
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/clock_procs.tcl

read_db [setting backend_dir]/scan.odb
read_constraints constraints/hilsa_zb_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# sinks of a clock net
# buffers are walked through; flop and macro clock pins and clock gates end the walk
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_gate $inst] && [is_repeater $inst]} {
      # the tree builder leaves dummy loads with no output net
      set output_net [[output_of $inst] getNet]
      if {$output_net ne "NULL"} {
        lappend sinks {*}[clock_sinks $output_net]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# every net of a clock network, through buffers and gates
proc network_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] || [is_repeater $inst]} {
      set output_net [[output_of $inst] getNet]
      if {$output_net ne "NULL"} {
        lappend nets {*}[network_nets $output_net]
      }
    }
  }
  return $nets
}

proc location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc gated_net {gate} {
  [$gate findITerm GCLK] getNet
}

# clock gates
# every gate takes its clock straight from a port, so the gates form one level of the tree
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  set clock_net [[$gate findITerm CLK] getNet]
  if {![llength [$clock_net getBTerms]]} {
    error "[$gate getName] takes its clock from [$clock_net getName], not from a port"
  }
}

# split gates
# a gate whose flops lie in two groups far apart gets a copy on the same clock and enables
# for the smaller group, since a gate at their centroid reaches both across the core and
# the tree builder then clones its buffer onto the gate's own weak output
proc split_gate {gate distance} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[gated_net $gate] getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [is_gate [$iterm getInst]]} {
      return ""
    }
    lappend loads $iterm
  }
  if {[llength $loads] < 16} {
    return ""
  }
  set best ""
  foreach axis {0 1} {
    set keyed [lsort -integer -index 0 [lmap iterm $loads {list [lindex [location $iterm] $axis] $iterm}]]
    for {set index 8} {$index <= [llength $keyed] - 8} {incr index} {
      set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
      if {$best eq "" || $gap > [lindex $best 0]} {
        set best [list $gap $axis $index $keyed]
      }
    }
  }
  lassign $best gap axis index keyed
  if {$gap < $distance * $::dbu} {
    return ""
  }
  set low [lmap entry [lrange $keyed 0 [expr {$index - 1}]] {lindex $entry 1}]
  set high [lmap entry [lrange $keyed $index end] {lindex $entry 1}]
  set moved [expr {[llength $low] < [llength $high] ? $low : $high}]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy"]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block "[[gated_net $gate] getName]_copy"]
  [$copy findITerm GCLK] connect $net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  puts [format "cts: %s split, %d of %d flops on a copy across a gap of %.0f um" [$gate getName] \
    [llength $moved] [llength $loads] [expr {$gap / double($::dbu)}]]
  return $copy
}

if {[llength [setting split_distance]]} {
  foreach gate $gates {
    set copy [split_gate $gate [setting split_distance]]
    if {$copy ne ""} {
      lappend gates $copy
    }
  }
}

# gate placement
# a gate goes to the centroid of the flop and macro pins that it drives
set macro_gates {}
foreach gate $gates {
  set sinks [clock_sinks [gated_net $gate]]
  if {![llength $sinks]} continue
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} {
      dict set macro_gates $gate 1
    }
  }
  lassign [centroid $sinks] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
}
puts "cts: [llength $gates] clock gates placed, [dict size $macro_gates] of them for macro port groups"

# enable buffers
# the placement repair buffered each gate's enable toward the gate's place then, so once the
# gates have moved those buffers are taken out, and the repair after the tree buffers the
# enables again toward where the gates now stand
if {[setting rebuffer_enables]} {
  set enable_buffers {}
  foreach gate $gates {
    set net [[$gate findITerm GATE] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] ||
          [[$driver getInst] isDoNotTouch]} break
      set buffer [$driver getInst]
      if {[$buffer getName] ni $enable_buffers} {
        lappend enable_buffers [$buffer getName]
      }
      set net [[lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getNet]
    }
  }
  if {[llength $enable_buffers]} {
    remove_buffers {*}$enable_buffers
  }
  puts "cts: [llength $enable_buffers] buffers taken off the gate enables"
}

# enable drivers
# a gate stands at the centroid of its sinks, often hundreds of um from the logic of its
# enable, and the library's complex cells come in one weak size (sg13g2_nand4_1 took 1.2 ns
# into such a wire), so a strong buffer is placed beside each distant driver
if {[llength [setting enable_driver_distance]]} {
  set driver_buffers 0
  foreach gate $gates {
    set net [[$gate findITerm GATE] getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "" || [is_repeater [$driver getInst]]} continue
    set from [center [$driver getInst]]
    if {[distance $from [center $gate]] < [setting enable_driver_distance]} continue
    insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_8] 0] -net [sta::find_net [$net getName]] \
      -location $from -buffer_name enable_driver_$driver_buffers -net_name enable_driver_${driver_buffers}_net
    incr driver_buffers
  }
  puts "cts: $driver_buffers strong buffers beside distant gate enable drivers"
}

# points clear of the macros
# a tree buffer that falls on a macro or its halo moves north or south into the nearest
# channel, since the channels run east to west
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc clear_point {x y} {
  set margin [expr {24 * $::dbu}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::macro_boxes {
      if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        set below [expr {[$box yMin] - $margin}]
        set above [expr {[$box yMax] + $margin}]
        set y [expr {$y - $below < $above - $y ? $below : $above}]
        set moved 1
      }
    }
    if {!$moved} break
  }
  set core [[ord::get_db_block] getCoreArea]
  list [expr {min(max($x, [$core xMin] + 5 * $::dbu), [$core xMax] - 5 * $::dbu)}] \
       [expr {min(max($y, [$core yMin] + 5 * $::dbu), [$core yMax] - 5 * $::dbu)}]
}

proc add_tree_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [clear_point $x $y] x y
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $net
}

# trunk
# strong buffers carry clk_core from its west pin to the root buffer in the middle of
# the central channel, about every 600 um
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_box [$clock_pin getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set macro_west [tcl::mathfunc::min {*}[lmap box $macro_boxes {$box xMin}]]
set macro_east [tcl::mathfunc::max {*}[lmap box $macro_boxes {$box xMax}]]
set root_x [expr {($macro_west + $macro_east) / 2}]
set stages [expr {max(1, int(ceil(($root_x - $pin_x) / (600.0 * $dbu))))}]

# a trunk buffer is fixed on the row site nearest its point, so that legalizing the
# cells around it cannot carry it away from the line
proc place_on_row {inst x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
    set site [[$row getSite] getWidth]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
    $inst setPlacementStatus FIRM
    return
  }
  error "no row under [$inst getName] at $x $y"
}

set net [[$block findBTerm clk_core] getNet]
set root_sinks [lmap iterm [$net getITerms] {$iterm disconnect; set iterm}]
set trunk_master [$db findMaster sg13g2_buf_16]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set name [expr {$stage == $stages ? "clk_core_root" : "clk_core_trunk_$stage"}]
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set x [expr {round($pin_x + ($root_x - $pin_x) * $stage / double($stages))}]
  place_on_row $buffer [expr {$x - [$trunk_master getWidth] / 2}] $pin_y
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
set root_net $net
puts "cts: trunk of $stages buffers to the root at [format %.1f [expr {$root_x / double($dbu)}]] um"

# distribution
# an H-tree of strong buffers from the root reaches eight points, at the quarters of
# the core's height and the eighths of its width; each gate and each ungated flop
# hangs on the nearest point, through a buffer of its own group where more than
# eight share a point
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set leaves {}
foreach west_east {-1 1} {
  set x1 [expr {$root_x + $west_east * $width / 4}]
  set net1 [add_tree_buffer sg13g2_buf_16 clk_core_h1_[expr {$west_east < 0 ? "west" : "east"}] $x1 $pin_y $root_net]
  foreach side {-1 1} {
    set x2 [expr {$x1 + $side * $width / 8}]
    set name2 clk_core_h2_[llength $leaves]
    set net2 [add_tree_buffer sg13g2_buf_16 $name2 $x2 $pin_y $net1]
    foreach south_north {-1 1} {
      set y3 [expr {$pin_y + $south_north * $height / 4}]
      lappend leaves [list $x2 $y3 $net2]
    }
  }
}

set members {}
foreach sink $root_sinks {
  lassign [location $sink] x y
  set best ""
  set index 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
    incr index
  }
  dict lappend members [lindex $best 1] $sink
}

set index 0
foreach leaf $leaves {
  lassign $leaf x y parent_net
  if {![dict exists $members $index]} {
    incr index
    continue
  }
  set sinks [dict get $members $index]
  set leaf_net [add_tree_buffer sg13g2_buf_16 clk_core_h3_$index $x $y $parent_net]
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  if {$groups > 8} {
    error "[llength $sinks] clock sinks on one point of the H-tree"
  }
  if {$groups == 1} {
    foreach sink $sinks {
      $sink connect $leaf_net
    }
  } else {
    # sinks by x, cut into groups of equal size
    set keyed [lsort -integer -index 0 [lmap sink $sinks {list [lindex [location $sink] 0] $sink}]]
    set size [expr {int(ceil([llength $keyed] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set part [lmap entry [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 1}]
      if {![llength $part]} continue
      lassign [centroid $part] group_x group_y
      set group_net [add_tree_buffer sg13g2_buf_8 clk_core_h4_${index}_$group $group_x $group_y $leaf_net]
      foreach sink $part {
        $sink connect $group_net
      }
    }
  }
  puts "cts: H-tree point $index at [format %.0f [expr {$x / double($dbu)}]] [format %.0f [expr {$y / double($dbu)}]] um with [llength $sinks] sinks in $groups groups"
  incr index
}

# gate outputs
# a gate drives only a strong buffer beside it, because the gate cell is weak and a gate
# that drove the tree's wires took 0.5 ns, or 1 ns routed; the macro clock pins are
# taken off until the tree is built, which keeps them out of the tree builder's separate
# macro level
set tree_nets [list [[[$block findBTerm hclk] getNet] getName]]
set gate_net_of {}
set macro_pins_of {}
set index 0
foreach gate $gates {
  set gated [gated_net $gate]
  set macro_iterms {}
  set flop_iterms {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_iterms $iterm
    } else {
      lappend flop_iterms $iterm
    }
  }
  # the gate leaves a macro for the nearest channel with its buffer, so that legalizing
  # cannot pull the two apart
  lassign [clear_point {*}[location [$gate findITerm GCLK]]] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
  set gate_net [add_tree_buffer sg13g2_buf_16 clk_gate_$index $x $y $gated]
  foreach iterm $flop_iterms {
    $iterm disconnect
    $iterm connect $gate_net
  }
  dict set gate_net_of $gate $gate_net
  if {[llength $macro_iterms]} {
    foreach iterm $macro_iterms {
      $iterm disconnect
    }
    dict set macro_pins_of $gate $macro_iterms
  }
  lappend tree_nets [$gate_net getName]
  incr index
}

set_dont_use [get_lib_cells */sg13g2_buf_1]
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers [setting cts_buffer_distance] \
  -apply_ndr none
unset_dont_use [get_lib_cells */sg13g2_buf_1]

# the tree builder moves a net's driver to the middle of its tree, so each gate buffer is
# put back beside its gate, where its strong output takes the long wire
dict for {gate gate_net} $gate_net_of {
  set buffer [[driver_of $gate_net] getInst]
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

set_placement_padding -global -left 1 -right 1
detailed_placement
write_db [setting backend_dir]/cts_tree.odb

# timing with the tree
set ::clock_tree_built 1
read_constraints constraints/hilsa_zb_func.sdc
estimate_parasitics -placement

proc flop_sinks {net} {
  set flops {}
  foreach sink [clock_sinks $net] {
    set inst [$sink getInst]
    if {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend flops $sink
    }
  }
  return $flops
}

# delay cells by their rough delay at slow in ns
# plain buffers only, since they scale from slow to fast like the tree they sit in,
# where the kit's delay cells lose more than half of their delay
set delay_cells {sg13g2_buf_2 0.10}
proc choose_cell {needed} {
  foreach {cell delay} $::delay_cells {
    if {$delay <= $needed + 0.03} {
      return $cell
    }
  }
  return ""
}

set added_count 0
proc add_delay {cell net loads} {
  global added_count
  set block [ord::get_db_block]
  set name clk_delay_$added_count
  incr added_count
  # beside its loads, so that the strong driver keeps the long wire
  set location [point_um [centroid $loads]]
  set arguments [list -buffer_cell $cell -net [get_nets [$net getName]] -load_pins [lmap iterm $loads {sta_pin_matched $iterm}] \
    -buffer_name $name -net_name ${name}_net -location $location]
  if {[catch {insert_buffer {*}$arguments} inst]} {
    # the estimates go stale after edits made through the database
    estimate_parasitics -placement
    set inst [insert_buffer {*}$arguments]
  }
  $block findInst [get_full_name $inst]
}

proc lead {flops macro_iterms corner} {
  expr {[mean_arrival $flops $corner sta_pin_matched] - [mean_arrival $macro_iterms $corner sta_pin_matched]}
}

# fanout
# the kit's fanout limit of 8 binds the clock nets too, and the tree builder can leave a
# top buffer with more, so such a net gets a level of buffers over its loads cut by x
proc split_fanout {net} {
  set loads [loads_of $net]
  if {[llength $loads] <= 8} {
    return 0
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set keyed [lsort -integer -index 0 [lmap iterm $loads {list [lindex [location $iterm] 0] $iterm}]]
  set size [expr {int(ceil([llength $keyed] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set part [lmap entry [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {lindex $entry 1}]
    if {![llength $part]} continue
    set name clk_fanout_$::fanout_count
    incr ::fanout_count
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins [lmap iterm $part {sta_pin_matched $iterm}] \
      -buffer_name $name -net_name ${name}_net -location [point_um [centroid $part]]
  }
  expr {1 + [split_fanout $net]}
}

set fanout_count 0
set split_nets 0
foreach port {clk_core hclk} {
  foreach net [network_nets [[$block findBTerm $port] getNet]] {
    incr split_nets [expr {[split_fanout $net] > 0}]
  }
}
estimate_parasitics -placement
puts "cts: $split_nets clock nets over a fanout of 8 split by $fanout_count buffers"

# macro clock lead
# each port group's macro clock pins hang on a buffer of their own on the gate buffer's output,
# which leads the gate's flop tree by its levels; delay cells ahead of that buffer, or
# ahead of the flop tree when the lead falls short, then bring it to its target at slow,
# with a floor at fast where the cells are faster
set lead_target [setting lead_target]
set lead_fast_min [setting lead_fast_min]
set macro_buffers {}
foreach gate [dict keys $macro_gates] {
  set gated [dict get $gate_net_of $gate]
  set macro_iterms [dict get $macro_pins_of $gate]
  lassign [centroid $macro_iterms] x y
  set macro_name clk_macro_[llength [dict keys $macro_buffers]]
  set macro_net [add_tree_buffer sg13g2_buf_8 $macro_name $x $y $gated]
  foreach iterm $macro_iterms {
    $iterm connect $macro_net
  }
  set macro_buffer [$block findInst $macro_name]
  dict set macro_buffers $gate $macro_buffer
  estimate_parasitics -placement

  set flops [flop_sinks $gated]
  if {![llength $flops]} {
    puts [format "cts: %-40s no flops behind the gate" [$gate getName]]
    continue
  }

  set macro_input [$macro_buffer findITerm A]
  for {set step 0} {$step < 12} {incr step} {
    set excess [expr {[lead $flops $macro_iterms slow] - $lead_target}]
    if {$excess > 0} {
      set cell [choose_cell $excess]
      if {$cell eq "" || $excess < 0.05} break
      set inst [add_delay $cell [$macro_input getNet] [list $macro_input]]
      set macro_input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    } else {
      set cell [choose_cell [expr {-$excess}]]
      if {$cell eq "" || $excess > -0.05} break
      set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] && $iterm ne $macro_input ? $iterm : [continue]}}]
      add_delay $cell $gated $loads
    }
  }

  # the macro buffer's size trims what the delay cells leave
  set best ""
  foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    replace_cell [get_cells [$macro_buffer getName]] [lindex [get_lib_cells */$cell] 0]
    set slow_lead [lead $flops $macro_iterms slow]
    set fast_lead [lead $flops $macro_iterms fast]
    set miss [expr {abs($slow_lead - $lead_target) + 2.0 * max(0.0, $lead_fast_min - $fast_lead)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $cell $slow_lead $fast_lead]
    }
  }
  lassign $best miss cell slow_lead fast_lead
  replace_cell [get_cells [$macro_buffer getName]] [lindex [get_lib_cells */$cell] 0]
  puts [format "cts: %-40s lead %.3f ns slow, %.3f ns fast" [$gate getName] $slow_lead $fast_lead]
}

# branch balance
# every group of flops, behind one gate or on the distribution itself, is brought to the
# latest group of its clock by buffers: ahead of the gate, or on the ungated flops' own
# leaf nets
proc clock_port {gate} {
  set net [[$gate findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc group_flops {port gate} {
  if {$gate eq "root"} {
    return [flop_sinks [[[ord::get_db_block] findBTerm $port] getNet]]
  }
  flop_sinks [gated_net $gate]
}

proc group_report {port groups} {
  sta::worst_slack_cmd max
  set means {}
  foreach gate $groups {
    set flops [group_flops $port $gate]
    if {![llength $flops]} continue
    set times [lmap flop $flops {clock_arrival $flop slow sta_pin_matched}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $gate [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $flops]]
  }
  return $means
}

proc show_groups {port means} {
  dict for {gate figures} $means {
    lassign $figures mean earliest latest count
    puts [format "cts: %-8s %-46s %5d flops, mean %.3f, %.3f to %.3f ns at slow" $port \
      [expr {$gate eq "root" ? "ungated" : [$gate getName]}] $count $mean $earliest $latest]
  }
}

set buffer_step [dict get $delay_cells sg13g2_buf_2]
foreach port {clk_core hclk} {
  set groups root
  foreach gate $gates {
    if {[clock_port $gate] eq $port} {
      lappend groups $gate
    }
  }
  set means [group_report $port $groups]
  show_groups $port $means

  # late groups
  # a gate whose group ends well after most others takes its clock from a higher level
  # of the H-tree, a level for about every 0.18 ns, which lowers the target of the rest
  set ordered [lsort -real [lmap figures [dict values $means] {lindex $figures 0}]]
  set reference [lindex $ordered [expr {int(0.8 * ([llength $ordered] - 1))}]]
  set moved 0
  dict for {gate figures} $means {
    if {$gate eq "root"} continue
    set levels [expr {int(round(([lindex $figures 0] - $reference) / 0.18))}]
    set clock_input [$gate findITerm CLK]
    for {set level 0} {$level < $levels} {incr level} {
      set net [$clock_input getNet]
      set driver [driver_of $net]
      if {$driver eq "" || ![string match clk_core_h* [[$driver getInst] getName]]} break
      set parent [[[$driver getInst] findITerm A] getNet]
      if {[load_count $parent] >= 8} break
      $clock_input disconnect
      $clock_input connect $parent
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
      incr moved
    }
  }
  if {$moved} {
    estimate_parasitics -placement
    set means [group_report $port $groups]
    puts "cts: $port gates moved up $moved levels of the H-tree"
    show_groups $port $means
  }

  # the target stays the latest group's first mean, and the first pass counts each buffer
  # long, so that no group overshoots and pulls the others after it
  set target [tcl::mathfunc::max {*}[lmap figures [dict values $means] {lindex $figures 0}]]
  foreach {pass step} [list 0 [expr {1.25 * $buffer_step}] 1 $buffer_step] {
    dict for {gate figures} $means {
      set count [expr {int(($target - [lindex $figures 0] + 0.03) / $step)}]
      for {set index 0} {$index < $count} {incr index} {
        if {$gate ne "root"} {
          set clock_input [$gate findITerm CLK]
          add_delay sg13g2_buf_2 [$clock_input getNet] [list $clock_input]
          continue
        }
        set leaf_nets {}
        foreach iterm [group_flops $port $gate] {
          dict lappend leaf_nets [$iterm getNet] $iterm
        }
        dict for {net loads} $leaf_nets {
          add_delay sg13g2_buf_8 $net $loads
        }
      }
    }
    estimate_parasitics -placement
    set means [group_report $port $groups]
  }
  show_groups $port $means
  set all_means [lmap figures [dict values $means] {lindex $figures 0}]
  puts [format "cts: %s groups from %.3f to %.3f ns at slow, every flop from %.3f to %.3f ns" $port \
    [tcl::mathfunc::min {*}$all_means] [tcl::mathfunc::max {*}$all_means] \
    [tcl::mathfunc::min {*}[lmap figures [dict values $means] {lindex $figures 1}]] \
    [tcl::mathfunc::max {*}[lmap figures [dict values $means] {lindex $figures 2}]]]
}
puts "cts: $added_count buffers added to balance the tree"

# early leaves
# the tree builder leaves some leaves of a wide group well ahead of the rest, and the
# earliest flops then set the skew; such a leaf gets pads ahead of it
if {[llength [setting leaf_spread]]} {
  estimate_parasitics -placement
  walk_tree
  sta::worst_slack_cmd max
  set leaf_pads 0
  dict for {gate flops} $::gate_flops {
    set mean [mean_arrival $flops slow sta_pin_matched]
    dict for {leaf leaf_sinks} $::leaf_flops {
      if {[dict get $::tree_gate $leaf] ne $gate} continue
      set leaf_mean [mean_arrival $leaf_sinks slow sta_pin_matched]
      set count [expr {int(floor(($mean - $leaf_mean - [setting leaf_spread]) / $buffer_step + 0.5))}]
      set input [[$block findInst $leaf] findITerm A]
      for {set index 0} {$index < $count} {incr index} {
        add_delay sg13g2_buf_2 [$input getNet] [list $input]
        incr leaf_pads
      }
    }
  }
  puts "cts: $leaf_pads pads ahead of early leaves"
}
set_placement_padding -global -left 1 -right 1
detailed_placement
write_db [setting backend_dir]/cts_balanced.odb

# timing repair
# the gates have moved since the scan stage buffered scan_en and test_mode, and the repair
# leaves a constant net alone, so the two are released for the electrical repair
if {[setting repair_test_nets]} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
repair_design
if {[setting repair_test_nets]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_setup [setting cts_setup_margin] [setting rebuffer_chain]
repair_timing -hold -hold_margin [setting cts_hold_margin]
detailed_placement
check_placement -verbose
global_connect

# macro clock lead after the repair
# the pads and the legalized places move the leads, so each macro clock buffer is sized
# again for its lead on the final estimates
if {[setting final_lead]} {
  estimate_parasitics -placement
  foreach gate [dict keys $macro_buffers] {
    set macro_buffer [dict get $macro_buffers $gate]
    set flops [flop_sinks [dict get $gate_net_of $gate]]
    set macro_iterms [dict get $macro_pins_of $gate]
    if {![llength $flops]} continue
    set best ""
    foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
      replace_cell [get_cells [$macro_buffer getName]] [lindex [get_lib_cells */$cell] 0]
      set slow_lead [lead $flops $macro_iterms slow]
      set fast_lead [lead $flops $macro_iterms fast]
      set miss [expr {abs($slow_lead - $lead_target) + 2.0 * max(0.0, $lead_fast_min - $fast_lead)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $cell $slow_lead $fast_lead]
      }
    }
    lassign $best miss cell slow_lead fast_lead
    replace_cell [get_cells [$macro_buffer getName]] [lindex [get_lib_cells */$cell] 0]
    puts [format "cts: %-40s final lead %.3f ns slow, %.3f ns fast, %s" [$gate getName] $slow_lead $fast_lead $cell]
  }
  detailed_placement
}

# every clock pin still on a net
foreach inst [$block getInsts] {
  set clock_input [$inst findITerm CLK]
  if {$clock_input ne "NULL" && [$clock_input getNet] eq "NULL"} {
    error "[$inst getName] has lost its clock"
  }
}

write_db [setting backend_dir]/cts_func.odb
