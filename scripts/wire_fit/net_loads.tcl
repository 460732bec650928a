source flow/kit.tcl
set_thread_count 4
set start [clock seconds]

read_db $::env(DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/hilsa_zb_func.sdc
read_spef -corner slow $::env(SPEF)
set scene [sta::find_scene slow]

# pins by name, for the checks' report
set net_of_pin [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    dict set net_of_pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $net
  }
  foreach bterm [$net getBTerms] {
    dict set net_of_pin [$bterm getName] $net
  }
}

# every pin's slew and capacitance check at slow, printed in full
set report [file rootname $::env(OUT)]_checks.rpt
report_check_types -max_slew -max_capacitance -max_count 10000000 -scenes slow -digits 6 > $report
set cap_limit [dict create]
set worst_slew [dict create]
set section ""
set unconnected 0
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^max (slew|capacitance)$} $line -> section]} continue
  if {![regexp {^(\S+)\s+([-0-9.eE]+)\s+([-0-9.eE]+)\s+[-0-9.eE]+ \((MET|VIOLATED)\)$} $line -> pin limit value]} continue
  # the tree builder's dummy loads have outputs on no net
  if {![dict exists $net_of_pin $pin]} {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} {
      close $channel
      error "net_loads: pin $pin of the checks not found"
    }
    incr unconnected
    continue
  }
  set name [[dict get $net_of_pin $pin] getName]
  if {$section eq "capacitance"} {
    dict set cap_limit $name $limit
  } elseif {$limit > 0} {
    set ratio [expr {$value / $limit}]
    if {![dict exists $worst_slew $name] || $ratio > [lindex [dict get $worst_slew $name] 0]} {
      dict set worst_slew $name [list $ratio $pin $value $limit]
    }
  }
}
close $channel
if {![dict size $worst_slew] || ![dict size $cap_limit]} {
  error "net_loads: no slew or capacitance checks read from $report"
}

# one row a driven net
set channel [open $::env(OUT) w]
puts $channel "net,driver,total_cap_ff,cap_limit_ff,slew_pin,slew_ns,slew_limit_ns"
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
  foreach bterm [$net getBTerms] {
    if {$driver eq "" && [$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  if {$driver eq ""} continue
  set name [string map {\\ ""} [$net getName]]
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    close $channel
    error "net_loads: net $name not found in the timer"
  }
  set total [expr {[$sta_net capacitance $scene max] * 1e15}]
  set limit ""
  if {[dict exists $cap_limit [$net getName]]} {
    set limit [format %.4f [expr {[dict get $cap_limit [$net getName]] * 1000}]]
  }
  set slew {"" "" ""}
  if {[dict exists $worst_slew [$net getName]]} {
    lassign [dict get $worst_slew [$net getName]] - pin value slew_limit
    set slew [list $pin $value $slew_limit]
  }
  puts $channel [join [concat [list $name $driver [format %.4f $total] $limit] $slew] ,]
  incr count
}
close $channel
puts "net_loads: $count nets written to $::env(OUT), [dict size $cap_limit] with a capacitance limit,\
  [dict size $worst_slew] with a slew limit, $unconnected checked pins on no net, [expr {[clock seconds] - $start}] s"
