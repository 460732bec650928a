# kit.tcl sets the eight threads of the released flow, and the stage keeps the count that
# openroad was started with
set threads [ord::thread_count]
source flow/kit.tcl
set_thread_count $threads
source flow/db_procs.tcl
source flow/timing_procs.tcl
source flow/parasitics_procs.tcl
source flow/eco_procs.tcl

set ::stage depth_eco
set db_in $::env(DB_IN)
set db_out $::env(DB_OUT)
set eco_dir $::env(ECO_DIR)
set ::report_dir $eco_dir/reports
file mkdir $::report_dir [file dirname $db_out]

read_db $db_in
set ::block [ord::get_db_block]
set ::clock_tree_built 1
set ::dbu [$::block getDbUnitsPerMicron]
set_dont_use [get_lib_cells {*/sg13g2_lgcp_1 */sg13g2_sighold */sg13g2_slgcp_1 */sg13g2_dfrbp_2}]
record_layout
set ::movable [dict create]
step_done "load"

# patch points
# synthesis kept no net named current_depth, but each bit of a lane's forwarded word sits on
# a net of its own. they were found by matching every net's function against the RTL over
# random flop states, ! marks a net that carries its bit inverted, none has a win in its
# fan-in, and the equivalence check proves the table
set current_depth {
  0 {_04961_ !_04954_ !_04974_ !_04942_ !_04994_ _04930_ !_04922_ !_05013_ !_04913_ !_05028_ _05038_ !_05051_
     !_05073_ !_05106_ !_05098_ !_05084_ !_04864_ !_04850_ _04880_ _04894_ !_04841_ !_04829_ !_04804_ !_04812_}
  1 {_05315_ !_05308_ !_05294_ !_05334_ !_05348_ _05279_ !_05272_ !_05361_ !_05397_ _05391_ !_05264_ !_05250_
     !_05420_ _05378_ !_05242_ !_05438_ _05165_ !_05177_ _05203_ !_05185_ !_05194_ _05226_ !_05135_ !_05144_}
  2 {_04212_ _04204_ _04229_ _04225_ _04248_ _04175_ !_04164_ _04309_ _04306_ !_04283_ _04275_ _04155_
     _04321_ _04144_ !_04124_ _04409_ _04423_ _04403_ _04392_ _04382_ _04369_ _04359_ _04458_ !_04443_}
  3 {_04633_ _04625_ _04650_ _04646_ _04667_ _04601_ !_04593_ _04690_ _04582_ !_04572_ _04562_ !_04700_
     !_04722_ !_04741_ !_04731_ !_04711_ _04493_ _04501_ _04541_ !_04535_ !_04526_ _04477_ _04781_ !_04766_}
}
# survive, the CTRL write and index decodes, and the inverted nets of an ID read and of
# bist_finished
set survive_net _10035_
set write_ctrl_net _27304_
set index_ctrl_net _10626_
set read_id_inverted _10313_
set bist_finished_inverted _11504_

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "$::stage: net $name not found"
  }
  return $net
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

# table entries
proc polar {entry} {
  if {[string index $entry 0] eq "!"} {
    return [list [named_net [string range $entry 1 end]] 1]
  }
  list [named_net $entry] 0
}

# registers by their RTL name
set ::registers [dict create]
foreach inst [$::block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set name [string map {\\ ""} [$inst getName]]
  dict set ::registers [lindex [split $name \$] 0] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "$::stage: register $name not found"
  }
  dict get $::registers $name
}

proc q_of {name} {
  [[register $name] findITerm Q] getNet
}

# head of a decision's buffers and inverters
proc decision_root {net} {
  set inverted 0
  while {1} {
    set inst [[driver_of $net] getInst]
    if {![is_repeater $inst]} break
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  list $net $inverted
}

set roots [dict create]
foreach lane {0 1 2 3} {
  set enable [register u_fine_walk.g_lane\[$lane\].u_lane.write_enable]
  dict set roots lane$lane [decision_root [[$enable findITerm D] getNet]]
}
dict set roots survive [list [named_net $survive_net] 0]
foreach bit {0 1} {
  dict set roots hrdata$bit [decision_root [[$::block findBTerm hrdata\[$bit\]] getNet]]
}
set released_gates [dict create]
dict for {name root} $roots {
  lassign $root root_net inverted
  set gate [[driver_of $root_net] getInst]
  dict set released_gates $name [$gate getName]
  puts "depth_eco: $name on [$root_net getName] from [$gate getName] [[$gate getMaster] getName], inverted $inverted, fanout [fanout $root_net]"
}

# named paths at slow
proc path_slack {pin} {
  set paths [find_timing_paths -through [get_pins $pin] -path_delay max -scenes slow]
  if {![llength $paths]} {
    return "none"
  }
  format %.3f [get_property [lindex $paths 0] slack]
}

proc output_pin {name} {
  set gate [$::block findInst $name]
  return $name/[[[output_of $gate] getMTerm] getName]
}

proc named_paths {gates} {
  set slacks {}
  foreach name {lane0 lane1 lane2 lane3 survive} {
    lappend slacks "$name [path_slack [output_pin [dict get $gates $name]]]"
  }
  join $slacks ", "
}

set spef_slow $::env(SPEF_PREFIX)_slow.spef
set spef_fast $::env(SPEF_PREFIX)_fast.spef
load_mode func $spef_slow $spef_fast 0
set before [mode_summary before func]
set paths_before [named_paths $released_gates]
puts "depth_eco: before func: $before"
puts "depth_eco: named paths before: $paths_before"
step_done "timing before"

# the incremental global route follows only the nets that change after it starts, so it
# starts ahead of the edits; started after them, it left the nets of cells that legalizing
# did not move without any wire
start_reroute

# new cells
# a cell goes at the mean of its input drivers unless it is told where, and legalizing then
# finds it free sites there
set ::added [dict create]
proc add_cell {master name inputs {output ""} {location ""}} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set points {}
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    set driver [driver_of $net]
    if {$driver ne ""} {
      lappend points [center [$driver getInst]]
    }
  }
  if {$output eq ""} {
    set output [odb::dbNet_create $::block ${name}_net]
  }
  [output_of $inst] connect $output
  if {$location eq ""} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set location [list [mean $xs] [mean $ys]]
  }
  lassign $location x y
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  dict incr ::added $master
  return $output
}

# runs of nets by place
proc nets_by_place {nets parts} {
  set points [lmap net $nets {center [[driver_of $net] getInst]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lsort -real -index 0 [lmap net $nets point $points {list [lindex $point $axis] $net}]]
  set size [expr {[llength $nets] / $parts}]
  lmap part [lrange {0 1 2 3 4 5} 0 [expr {$parts - 1}]] {
    lmap entry [lrange $keyed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {lindex $entry 1}
  }
}

# a 24-bit AND as six NAND4 and two NOR3, each half 1 when its twelve bits are; the bits are
# grouped by place, since the words of a lane lie spread over up to 500 um. an extra input,
# low when the rest of the term holds, makes the second half a NOR4, so that the two halves
# are the whole term. with OR halves, each is 0 when its bits are 1
proc and_halves {name bits size {extra ""} {half_gate nor}} {
  set halves {}
  set group_index 0
  foreach half_bits [nets_by_place $bits 2] {
    set groups {}
    foreach group_bits [nets_by_place $half_bits 3] {
      set inputs {}
      foreach pin {A B C D} bit $group_bits {
        lappend inputs $pin $bit
      }
      lappend groups [add_cell sg13g2_nand4_1 ${name}_group_$group_index $inputs]
      incr group_index
    }
    if {[llength $halves] && $extra ne ""} {
      lappend groups $extra
    }
    set inputs {}
    foreach pin [lrange {A B C D} 0 [llength $groups]-1] group $groups {
      lappend inputs $pin $group
    }
    lappend halves [add_cell sg13g2_${half_gate}[llength $groups]_$size ${name}_half_[llength $halves] $inputs]
  }
  return $halves
}

# bitwise equality beside the late word
proc equal_halves {name left right {extra ""} {half_gate nor}} {
  set bits {}
  set bit 0
  foreach a $left b $right {
    lassign $b b_net inverted
    set master [expr {$inverted ? "sg13g2_xor2_1" : "sg13g2_xnor2_1"}]
    lappend bits [add_cell $master ${name}_bit_$bit [list A $a B $b_net] "" [center [[driver_of $b_net] getInst]]]
    incr bit
  }
  and_halves $name $bits 2 $extra $half_gate
}

# the new term joins a decision beside its released gate. a term of two nets (the halves)
# goes into an AND-OR gate with the strict decision. where that decision leaves a NAND2
# inverted, the NAND2 gives way to an AND-OR-invert gate of double drive on the same inputs
# and a term of one net, so that the strict path gains no stage. a longer term is a NAND into
# an OR gate with an inverted input, and a term of one net elsewhere comes inverted, as the
# AND that it stands for
set ::removed {}
proc join_term {name root inputs {size 2}} {
  lassign $root root_net inverted
  set driver [driver_of $root_net]
  set gate [$driver getInst]
  set place [center $gate]
  set width [llength $inputs]
  if {$inverted && [string match sg13g2_nand2_* [[$gate getMaster] getName]]} {
    if {$width != 1} {
      error "$::stage: $name replaces a NAND2 and takes a term of one net, not $width"
    }
    set first [[$gate findITerm A] getNet]
    set second [[$gate findITerm B] getNet]
    lappend ::removed "[$gate getName] [[$gate getMaster] getName]"
    odb::dbInst_destroy $gate
    return [add_cell sg13g2_a21oi_2 $name [list A1 $first A2 $second B1 [lindex $inputs 0]] $root_net $place]
  }
  set strict [odb::dbNet_create $::block ${name}_strict]
  $driver disconnect
  $driver connect $strict
  if {!$inverted && $width == 2} {
    return [add_cell sg13g2_a21o_$size $name [list A1 [lindex $inputs 0] A2 [lindex $inputs 1] B1 $strict] $root_net $place]
  }
  if {$inverted} {
    error "$::stage: no join for an inverted $name of $width nets"
  }
  set term_n [lindex $inputs 0]
  if {$width > 1} {
    set pins {}
    foreach pin {A B C D} input $inputs {
      lappend pins $pin $input
    }
    set term_n [add_cell sg13g2_nand${width}_1 ${name}_term [lrange $pins 0 [expr {2 * $width - 1}]] "" $place]
  }
  add_cell sg13g2_nand2b_$size $name [list A_N $strict B $term_n] $root_net $place
}

# flops
# clock gate of a flop
proc gate_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set inst [[driver_of $net] getInst]
    if {[is_gate $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      error "$::stage: [$flop getName] has no clock gate"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# nearest leaf with room
proc leaf_near {gate location} {
  set best ""
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {![is_repeater $inst] || [is_dummy $inst] || [is_diode $inst]} continue
      set output [[output_of $inst] getNet]
      lappend queue $output
      set flops [lmap load [loads_of $output] {expr {[is_flop [$load getInst]] ? $load : [continue]}}]
      if {![llength $flops] || [fanout $output] >= 8} continue
      set gap [distance [center $inst] $location]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $output $inst]
      }
    }
  }
  if {$best eq ""} {
    error "$::stage: no leaf of [$gate getName] has room"
  }
  lrange $best 1 2
}

# source of a buffer tree
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# nearest net of the same source with room
proc net_with_room {iterm location} {
  set net [$iterm getNet]
  if {[fanout $net] < 8} {
    return $net
  }
  set source [source_of $net]
  set pin [[$iterm getMTerm] getName]
  set best ""
  dict for {name flop} $::registers {
    set other [[$flop findITerm $pin] getNet]
    if {$other eq "NULL" || [fanout $other] >= 8} continue
    set gap [distance [center $flop] $location]
    if {$best ne "" && $gap >= [lindex $best 0]} continue
    if {[source_of $other] ne $source} continue
    set best [list $gap $other]
  }
  if {$best eq ""} {
    error "$::stage: no net from $source has room for [$iterm getInst] $pin"
  }
  lindex $best 1
}

# scan chains
proc scan_next {net} {
  set queue [list $net]
  set found {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        lappend queue [[output_of $inst] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "$::stage: [$net getName] reaches [llength $found] scan inputs"
  }
  lindex $found 0
}

proc net_behind_port {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [loads_of $net] {
    if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      return [[output_of [$iterm getInst]] getNet]
    }
  }
  return $net
}

proc chain_lengths {} {
  lmap index {0 1 2 3 4 5 6 7 8} {
    set net [net_behind_port scan_in\[$index\]]
    set count 0
    while {[set next [scan_next $net]] ne ""} {
      incr count
      set net [[[$next getInst] findITerm Q] getNet]
    }
    set count
  }
}

proc chain_of {flop} {
  foreach index {0 1 2 3 4 5 6 7 8} {
    set net [net_behind_port scan_in\[$index\]]
    while {[set next [scan_next $net]] ne ""} {
      if {[$next getInst] eq $flop} {
        return $index
      }
      set net [[[$next getInst] findITerm Q] getNet]
    }
  }
  return none
}

set lengths_before [chain_lengths]
puts "depth_eco: chains before: $lengths_before"

# a new flop takes the clock gate, reset and scan enable of a neighbour and follows it in its
# scan chain. a register without a reset in the RTL gets a tie cell of its own, as the
# released ones have
set ::flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set ::new_flops {}
proc add_register {name q_name neighbour reset {location ""}} {
  set reference [register $neighbour]
  if {$location eq ""} {
    set location [center $reference]
  }
  set flop [odb::dbInst_create $::block $::flop_master [db_name $name]]
  lassign $location x y
  $flop setLocation [dbu $x] [dbu $y]
  $flop setPlacementStatus PLACED
  dict incr ::added sg13g2_sdfrbpq_1
  set q [odb::dbNet_create $::block [db_name $q_name]]
  [$flop findITerm Q] connect $q

  set gate [gate_of $reference]
  lassign [leaf_near $gate $location] leaf_net leaf
  [$flop findITerm CLK] connect $leaf_net

  if {$reset} {
    [$flop findITerm RESET_B] connect [net_with_room [$reference findITerm RESET_B] $location]
  } else {
    set tie [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_tiehi] [db_name ${name}_tie]]
    $tie setLocation [dbu $x] [dbu $y]
    $tie setPlacementStatus PLACED
    dict incr ::added sg13g2_tiehi
    set tie_net [odb::dbNet_create $::block [db_name ${q_name}_tie]]
    [$tie findITerm L_HI] connect $tie_net
    [$flop findITerm RESET_B] connect $tie_net
  }
  [$flop findITerm SCE] connect [net_with_room [$reference findITerm SCE] $location]

  set next [scan_next [[$reference findITerm Q] getNet]]
  if {$next eq ""} {
    error "$::stage: $neighbour ends its chain"
  }
  set scan_net [$next getNet]
  $next disconnect
  [$flop findITerm SCD] connect $scan_net
  $next connect $q
  lappend ::new_flops [list $flop [$gate getName] [$leaf getName] [[$next getInst] getName]]
  return $flop
}

# the six registers, under the patched synthesis's names
set depth_leq [add_register {u_regs.ctrl_depth_leq$_DFFE_PN0P_} ctrl_depth_leq u_regs.ctrl_run 1]
set held [add_register {u_cdc.cfg_data_q[29]$_DFF_P_} {u_cdc.cfg_data_q[29]} {u_cdc.cfg_data_q[28]} 0]
set core_copy [add_register {u_cdc.cfg_depth_leq$_DFF_PN0_} cfg_depth_leq u_cdc.cfg_run 1]
set line_rule [add_register {u_line_ctrl.rule_leq$_DFFE_PN0P_} rule_leq u_line_ctrl.line_open_q 1]
set coarse_rule [add_register {u_coarse_test.rule_leq_q$_DFF_PN0_} u_coarse_test.rule_leq_q u_coarse_test.ev_block_dropped 1]
# the fine walk's copy goes amid the four lanes' decisions, which lie over 800 um
set points [lmap lane {0 1 2 3} {center [[driver_of [lindex [dict get $roots lane$lane] 0]] getInst]}]
set lanes_middle [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
set walk_rule [add_register {u_fine_walk.rule_leq_q$_DFF_PN0_} u_fine_walk.rule_leq_q u_fine_walk.g_lane\[1\].u_lane.draw_new_q 1 \
  $lanes_middle]
set rule [[$line_rule findITerm Q] getNet]
step_done "registers"

# CTRL bit 1, its readback and ID
set hwdata [net_behind_port hwdata\[1\]]
set ctrl_write [add_cell sg13g2_mux2_1 depth_eco_ctrl_write [list A0 [[$depth_leq findITerm Q] getNet] A1 $hwdata \
  S [named_net $write_ctrl_net]]]
[$depth_leq findITerm D] connect $ctrl_write

join_term depth_eco_read_id [dict get $roots hrdata0] [list [named_net $read_id_inverted]] 1
join_term depth_eco_read_depth_leq [dict get $roots hrdata1] [list [q_of u_regs.read_q] [named_net $index_ctrl_net] \
  [[$depth_leq findITerm Q] getNet]] 1
step_done "registers decode"

# crossing and line rule
[$held findITerm D] connect [[$depth_leq findITerm Q] getNet]
[$core_copy findITerm D] connect [[$held findITerm Q] getNet]
set take [add_cell sg13g2_and2_1 depth_eco_line_take [list A [named_net line_start] B [named_net $bist_finished_inverted]]]
set line_next [add_cell sg13g2_mux2_1 depth_eco_line_rule [list A0 $rule A1 [[$core_copy findITerm Q] getNet] S $take]]
[$line_rule findITerm D] connect $line_next
[$coarse_rule findITerm D] connect $rule

# the fine walk's copy sits 1.4 mm from line control, more than the flop's output can drive
set far_rule [add_cell sg13g2_buf_4 depth_eco_rule_buffer [list A $rule] "" [center $line_rule]]
[$walk_rule findITerm D] connect $far_rule

# lanes
# win = strict win | (draw_new_q & rule & new depth not far & equal to the forwarded word)
set lane_rule [[$walk_rule findITerm Q] getNet]
foreach lane {0 1 2 3} {
  set path u_fine_walk.g_lane\[$lane\].u_lane
  set new_depth {}
  for {set bit 0} {$bit < 24} {incr bit} {
    lappend new_depth [q_of $path.new_depth_q\[$bit\]]
  }
  set current [lmap entry [dict get $current_depth $lane] {polar $entry}]
  lassign [and_halves depth_eco_lane${lane}_far $new_depth 1] far_low far_high
  set place [center [[driver_of [lindex [dict get $roots lane$lane] 0]] getInst]]
  set near [add_cell sg13g2_nand2_1 depth_eco_lane${lane}_near [list A $far_low B $far_high] "" $place]
  set ready [add_cell sg13g2_nand3_1 depth_eco_lane${lane}_ready [list A $near B [q_of $path.draw_new_q] C $lane_rule] "" \
    $place]
  set root [dict get $roots lane$lane]
  if {[lindex $root 1]} {
    # the strict win ends in a NAND2 here, with little slack, so the halves are OR gates,
    # whose strong outputs take the long wires, and a NOR2 beside the join makes the term
    lassign [equal_halves depth_eco_lane${lane}_equal $new_depth $current $ready or] differs_low differs_high
    set equal [list [add_cell sg13g2_nor2_2 depth_eco_lane${lane}_equal [list A $differs_low B $differs_high] "" $place]]
  } else {
    set equal [equal_halves depth_eco_lane${lane}_equal $new_depth $current $ready]
  }
  join_term depth_eco_lane${lane}_win $root $equal
}

# coarse drop
# survive = released survive | (rule & nearest depth equal to the coarse entry)
set nearest {}
set coarse {}
for {set bit 0} {$bit < 24} {incr bit} {
  lappend nearest [q_of u_coarse_test.stage_nearest_q\[0\]\[[expr {96 + $bit}]\]]
  lappend coarse [list [q_of u_coarse_test.coarse_q\[$bit\]] 0]
}
lassign [equal_halves depth_eco_coarse_equal $nearest $coarse] equal_low equal_high
join_term depth_eco_survive [dict get $roots survive] [list $equal_low $equal_high [[$coarse_rule findITerm Q] getNet]]
global_connect
step_done "edits"

# loads over the fanout limit on the nets that the edits touched
set crowded 0
foreach changed [changed_nets] {
  if {[fanout $changed] > 8} {
    puts "depth_eco: [$changed getName] has [fanout $changed] loads"
    incr crowded
  }
}
puts "depth_eco: $crowded changed nets over eight loads"

# legalizing before the hold repair, whose buffer insertion crashes without the legalizer's
# grid
legalize_changed
step_done "detailed_placement"

# hold in every mode
# the resizer sets up the estimator's layer values for each corner on its first edit, and a
# single-net estimate before that crashes, so one buffer is put in and taken out again first
# the new nets are estimated from their pins, as in the clock balance stage
proc load_edited_mode {mode spef_slow spef_fast {estimate_changed 1}} {
  load_mode $mode $spef_slow $spef_fast $estimate_changed
  if {$estimate_changed} {
    estimate_nets [changed_nets]
  }
}

load_edited_mode func $spef_slow $spef_fast 0
set probe_net [named_net line_start]
set probe [lindex [loads_of $probe_net] 0]
set probe [insert_buffer -buffer_cell sg13g2_buf_2 -net [sta::find_net [$probe_net getName]] \
  -load_pins [list [sta_pin $probe]] -location [center [$probe getInst]] -buffer_name depth_eco_probe \
  -net_name depth_eco_probe_net]
remove_buffer [$::block findInst [get_full_name $probe]]
load_edited_mode func $spef_slow $spef_fast 0
sta::worst_slack_cmd max
foreach mode {func bist shift} {
  load_edited_mode $mode $spef_slow $spef_fast
  repair_timing -hold -hold_margin 0.03
  set mended [mend_hold]
  puts "depth_eco: $mode hold [nanoseconds [sta::worst_slack_cmd min]] ns, $mended delay cells at endpoints left over"
  step_done "repair_timing hold $mode"
}

legalize_changed
step_done "detailed_placement of the hold cells"
finish_reroute

# diode names
# repair_antennas numbers its diodes up from the first free ANTENNA_<n> and fails on the
# next name that is taken, and the release's diodes leave gaps below their highest number,
# so placeholders hold the gaps while an empty first call sets its count
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set numbers [lmap inst [$::block getInsts] {
  expr {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number] ? $number : [continue]}
}]
set placeholders {}
for {set number 1} {$number < [tcl::mathfunc::max 0 {*}$numbers]} {incr number} {
  if {[$::block findInst ANTENNA_$number] eq "NULL"} {
    lappend placeholders [odb::dbInst_create $::block $diode_master ANTENNA_$number]
  }
}
repair_antennas sg13g2_antennanp -diode_only -iterations 0
foreach placeholder $placeholders {
  odb::dbInst_destroy $placeholder
}
puts "depth_eco: [llength $placeholders] gaps in the diode names held"

route_antennas
place_fill

# every net with a driver and a load must have a wire
set unrouted {}
foreach net [signal_nets] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "$::stage: [llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
puts "depth_eco: every connected net has a wire"

write_layout $db_out $eco_dir
extract_corners $eco_dir/after
file copy -force $eco_dir/after_typ.spef $eco_dir/hilsa_zb.spef
step_done "write and extract"

# timing from the new extraction
set final_gates [dict create]
foreach name {lane0 lane1 lane2 lane3} {
  dict set final_gates $name depth_eco_${name}_win
}
dict set final_gates survive depth_eco_survive
foreach mode {func bist shift} {
  load_mode $mode $eco_dir/after_slow.spef $eco_dir/after_fast.spef 0
  set after($mode) [mode_summary after $mode]
  report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    > $::report_dir/after_$mode.rpt
  report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -endpoint_path_count 1 >> $::report_dir/after_$mode.rpt
  if {$mode eq "func"} {
    set paths_after [named_paths $final_gates]
    foreach name {lane0 lane1 lane2 lane3 survive} {
      report_checks -through [get_pins [output_pin [dict get $final_gates $name]]] -path_delay max -scenes slow \
        -fields {slew cap fanout} >> $::report_dir/after_named_paths.rpt
    }
  }
}
step_done "timing after"

dict for {master count} $::added {
  puts "depth_eco: added $count $master"
}
foreach entry $::removed {
  puts "depth_eco: removed $entry"
}
puts "depth_eco: [::tcl::mathop::+ {*}[dict values $::added]] cells added by the patch"
set census [dict create]
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $::cells_before [$inst getName]] && ![string match sg13g2_fill_* $master]} {
    dict incr census $master
  }
}
puts "depth_eco: new cells with hold cells and diodes: [lsort -stride 2 $census]"
foreach entry $::new_flops {
  lassign $entry flop gate leaf next
  puts "depth_eco: [$flop getName] on $gate leaf $leaf ([fanout [[$flop findITerm CLK] getNet]] sinks), chain [chain_of $flop] ahead of $next"
}
puts "depth_eco: chains before: $lengths_before"
puts "depth_eco: chains after: [chain_lengths]"
puts "depth_eco: named paths before: $paths_before"
puts "depth_eco: named paths after: $paths_after"
puts "depth_eco: before func: $before"
foreach mode {func bist shift} {
  puts "depth_eco: after $mode: $after($mode), antennas $::antenna_count, drc $::drc_count"
}
puts "depth_eco: times: [join $::step_times {, }]"
