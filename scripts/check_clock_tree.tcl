# one corner a session, so that no corner's latency leaks into another's
set corner $::env(CORNER)
set corners {
  slow {stdcell slow_1p08V_125C sram slow_1p08V_125C}
  typ {stdcell typ_1p20V_25C sram typ_1p20V_25C}
  fast {stdcell fast_1p32V_m40C sram fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  puts "clock tree: unknown corner $corner"
  exit 1
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $corners $corner stdcell].lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_[dict get $corners $corner sram].lib
}

read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/hilsa_zb_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {message} {
  incr ::misses
  puts "MISS  $message"
}

proc pass {message} {
  puts "ok    $message"
}

proc is_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

# late arrival of the rising clock at a pin, in ns
proc arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop\)} [$path tag]]} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# sinks of clk_core
# found by walking the clock network from the port through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm X]}]
    if {$output ne "NULL" && ([is_gate $inst] || [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]])} {
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# a register with its clock pin off every net is missed, not skipped
foreach inst [$block getInsts] {
  set clock_input [$inst findITerm CLK]
  if {$clock_input ne "NULL" && [$clock_input getNet] eq "NULL"} {
    miss "[$inst getName] has no clock net"
  }
}

sta::worst_slack_cmd max
set flop_times {}
set macro_times {}
foreach iterm [clock_sinks [[$block findBTerm clk_core] getNet]] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isSequential]} continue
  if {[$master isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
  set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
  set time [arrival $pin]
  if {$time eq ""} {
    if {[$master isBlock]} continue
    miss "[$inst getName] has no propagated clk_core arrival"
    continue
  }
  if {[$master isBlock]} {
    dict set macro_times $iterm $time
  } else {
    dict set flop_times $iterm $time
  }
}
if {![dict size $flop_times] || ![dict size $macro_times]} {
  puts "clock tree: found [dict size $flop_times] flop and [dict size $macro_times] macro clock pins on clk_core"
  exit 1
}
set all_times [concat [dict values $flop_times] [dict values $macro_times]]
set insertion [tcl::mathfunc::max {*}$all_times]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
set flop_spread [expr {[tcl::mathfunc::max {*}[dict values $flop_times]] - [tcl::mathfunc::min {*}[dict values $flop_times]]}]
puts [format "clock tree at %s: %d flop and %d macro clock pins" $corner [dict size $flop_times] [dict size $macro_times]]

# the requirement's limits, or a stage's tighter bars where they are given
proc limit {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set insertion_limit [limit INSERTION_LIMIT 3.0]
set skew_limit [limit SKEW_LIMIT 0.6]
set spread_limit [limit SPREAD_LIMIT 0.3]

set check [format "insertion delay %.3f ns, limit %s" $insertion $insertion_limit]
if {$insertion <= $insertion_limit} { pass $check } else { miss $check }
set check [format "skew %.3f ns over every sink, limit %s" $skew $skew_limit]
if {$skew <= $skew_limit} { pass $check } else { miss $check }
set check [format "flop spread %.3f ns, budget %s" $flop_spread $spread_limit]
if {$flop_spread <= $spread_limit} { pass $check } else { miss $check }

# insertion to the four corner regions of the die
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set regions {}
dict for {iterm time} [dict merge $flop_times $macro_times] {
  set box [[$iterm getInst] getBBox]
  set region [expr {[$box yMin] >= $middle_y ? "north" : "south"}]-[expr {[$box xMin] >= $middle_x ? "east" : "west"}]
  dict lappend regions $region $time
}
foreach region {north-west north-east south-west south-east} {
  if {![dict exists $regions $region]} {
    puts [format "      %-10s no clk_core sink" $region]
    continue
  }
  set times [dict get $regions $region]
  puts [format "      %-10s insertion %.3f to %.3f ns over %d sinks" $region \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# macro lead over the flops of its own clock gate
proc gate_of {iterm} {
  set net [$iterm getNet]
  while {[set driver [lindex [lmap candidate [$net getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}] 0]] ne ""} {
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

proc gate_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst] || [[$inst getMaster] isBlock]} continue
    set output [$inst findITerm X]
    if {$output ne "NULL"} {
      if {[$output getNet] ne "NULL"} {
        lappend flops {*}[gate_flops [$output getNet]]
      }
    } else {
      lappend flops $iterm
    }
  }
  return $flops
}

# the lead is held to its window at slow; at typical and fast it follows the tree and need
# only keep the macro clock ahead of its flops (Hilsa-ZB plan, Macro input hold)
set lead_window [expr {$corner eq "slow" ? {0.25 0.35} : {0.0 0.6}}]
lassign $lead_window lead_low lead_high
set leads {}
set group_means {}
dict for {iterm time} $macro_times {
  set gate [gate_of $iterm]
  if {$gate eq ""} {
    miss "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not behind a clock gate"
    continue
  }
  set flop_sum 0.0
  set flop_count 0
  foreach flop [gate_flops [[$gate findITerm GCLK] getNet]] {
    if {[dict exists $flop_times $flop]} {
      set flop_sum [expr {$flop_sum + [dict get $flop_times $flop]}]
      incr flop_count
    }
  }
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {!$flop_count} {
    puts [format "      %-44s %.3f ns, no flops behind %s" $name $time [$gate getName]]
    continue
  }
  set lead [expr {$flop_sum / $flop_count - $time}]
  set check [format "%-44s leads %4d flops of %s by %.3f ns, window %.2f to %.2f" $name $flop_count [$gate getName] $lead $lead_low $lead_high]
  if {$lead >= $lead_low && $lead <= $lead_high} { pass $check } else { miss $check }
  dict set group_means $gate [expr {$flop_sum / $flop_count}]
}

# a port group whose flops come early takes its macro pins below the earliest flop, so its
# flop mean must lie close to the latest flop
if {[info exists ::env(GROUP_LIMIT)] && $corner eq "slow"} {
  set latest_flop [tcl::mathfunc::max {*}[dict values $flop_times]]
  dict for {gate mean} $group_means {
    set gap [expr {$latest_flop - $mean}]
    set check [format "port group %-40s flop mean %.3f ns, %.3f ns before the latest flop, limit %s" [$gate getName] $mean $gap $::env(GROUP_LIMIT)]
    if {$gap <= $::env(GROUP_LIMIT)} { pass $check } else { miss $check }
  }
}

puts "clock tree at $corner: $misses misses"
exit [expr {$misses ? 1 : 0}]
