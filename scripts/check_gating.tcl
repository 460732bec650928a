read_db $::env(DB)
set block [ord::get_db_block]

proc is_gate {inst} {
  expr {[$inst findITerm GCLK] ne "NULL"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# walked back from the clock pin through the tree's buffers and delay cells; the first
# clock gate on the way gates the flop, a port means it is free running
proc gating_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return undriven
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return gate
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return "logic [[$inst getMaster] getName]"
    }
    set net [$input getNet]
  }
  return undriven
}

# a spare flop waits with its clock pin on a tie cell and is counted apart; once an
# edit has given it a clock, it counts like any other flop
set counts {}
set free {}
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [is_gate $inst]} continue
  if {[$inst findITerm CLK] eq "NULL"} continue
  set kind [gating_of $inst]
  if {[string match spare_* [$inst getName]] && $kind eq "logic sg13g2_tielo"} {
    incr spares
    continue
  }
  dict incr counts [lindex $kind 0]
  if {$kind ne "gate"} {
    lappend free "[$inst getName] ($kind)"
  }
}

set total 0
dict for {kind count} $counts {
  incr total $count
}
if {!$total} {
  puts "gating: no flops found"
  exit 1
}
set gated [expr {[dict exists $counts gate] ? [dict get $counts gate] : 0}]
set share [expr {100.0 * $gated / $total}]
puts [format "gating: %d of %d flops behind a clock gate, %.2f%%, limit at least 95%%" $gated $total $share]
if {$spares} {
  puts "gating: spare flops $spares apart, clock pins tied low"
}
foreach name [lsort $free] {
  puts "  free running: $name"
}
if {[dict exists $counts undriven] || [dict exists $counts logic]} {
  puts "gating: some clock pins reach neither a gate nor a port"
  exit 1
}
exit [expr {$share >= 95.0 ? 0 : 1}]
