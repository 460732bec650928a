source flow/kit.tcl
source flow/db_procs.tcl

set placed_db [setting flow_dir]/5_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}
read_db $placed_db
read_constraints constraints/hilsa_zb_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc input_of {inst} {
  set clock_input [$inst findITerm CLK]
  if {$clock_input ne "NULL"} {
    return $clock_input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock of a register
# walked back from its clock pin through buffers, inverters and clock gates to a port;
# the result is the port and whether the edge is inverted
proc clock_source {flop} {
  set iterm [$flop findITerm CLK]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set iterm [input_of $inst]
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set source [clock_source $inst]
  if {$source eq ""} {
    error "[$inst getName] has no clock from a port"
  }
  lassign $source port inverted
  if {$inverted} {
    error "[$inst getName] is clocked on the falling edge of $port, and the chains hold one edge each"
  }
  dict lappend domains $port $inst
}
dict for {port flops} $domains {
  puts "scan: [llength $flops] flops on $port"
}
foreach port {clk_core hclk} {
  if {![dict exists $domains $port]} {
    error "no scan flop is clocked by $port"
  }
}
if {[dict size $domains] != 2} {
  error "scan flops on clocks [dict keys $domains], expected clk_core and hclk"
}

# linked flops
# where a flop's output feeds only the data input of one flop of the same clock (the
# first stage of a synchronizer, for one), the pair stays together in the chain, so that
# no chain adds a load to that output or ends on it
proc linked_groups {flops} {
  set member {}
  foreach flop $flops {
    dict set member $flop 1
  }
  set next {}
  set has_previous {}
  foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set sink [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $member $sink] || $sink eq $flop} continue
    dict set next $flop $sink
    dict set has_previous $sink 1
  }
  set groups {}
  foreach flop $flops {
    if {[dict exists $has_previous $flop]} continue
    set group [list $flop]
    while {[dict exists $next [lindex $group end]]} {
      lappend group [dict get $next [lindex $group end]]
    }
    lappend groups $group
  }
  return $groups
}

# chains in placement order
# the groups are cut into slabs of equal flop count by x, and each slab is walked in
# bands of rows from south to north, alternately west to east and east to west
proc order_chains {flops chain_count band_height} {
  set groups {}
  foreach group [linked_groups $flops] {
    lassign [center_dbu [lindex $group 0]] x y
    lappend groups [list $x $y $group]
  }
  set groups [lsort -integer -index 0 $groups]
  set total [llength $flops]
  set slabs {}
  set slab {}
  set count 0
  foreach entry $groups {
    lappend slab $entry
    incr count [llength [lindex $entry 2]]
    if {$count >= ([llength $slabs] + 1) * $total / double($chain_count) && [llength $slabs] < $chain_count - 1} {
      lappend slabs $slab
      set slab {}
    }
  }
  lappend slabs $slab
  set chains {}
  foreach slab $slabs {
    set keyed {}
    foreach entry $slab {
      lassign $entry x y group
      set band [expr {$y / $band_height}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $key $group]
    }
    set chain {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend chain {*}[lindex $entry 2]
    }
    lappend chains $chain
  }
  return $chains
}

set band_height [expr {int(40 * $dbu)}]
set chains [concat [order_chains [dict get $domains clk_core] 8 $band_height] \
                   [order_chains [dict get $domains hclk] 1 $band_height]]

# the net that a scan input port drives, behind its port buffer if it has one
proc scan_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# scan outputs are tied low in the RTL: the tie cell goes and its loads, the port or
# the port buffer, take the last flop's output through an AND with scan_en
# the AND holds the port at 0 outside shift, because a chain can end on a flop without
# a reset, whose output is unknown after reset
proc connect_scan_output {port net last_flop} {
  set block [ord::get_db_block]
  set tie_net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $tie_net]
    if {$driver eq ""} {
      error "$port has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} break
    if {![string match sg13g2_buf* $master]} {
      error "$port is driven by $master, not by a tie cell"
    }
    set tie_net [[input_of $inst] getNet]
  }
  if {![string match sg13g2_tie* $master]} {
    error "$port reaches no tie cell"
  }
  set name [string map {[ _ ] ""} $port]_hold
  set hold [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] $name]
  $hold setLocation {*}[$last_flop getLocation]
  $hold setPlacementStatus PLACED
  [$hold findITerm A] connect $net
  [$hold findITerm B] connect [scan_input_net scan_en]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$hold findITerm X] connect $output_net
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $output_net
    }
  }
  foreach bterm [$tie_net getBTerms] {
    $bterm disconnect
    $bterm connect $output_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $tie_net
}

# stitching
set index 0
foreach chain $chains {
  set net [scan_input_net "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$flop findITerm Q] getNet]
  }
  connect_scan_output "scan_out\[$index\]" $net [lindex $chain end]
  puts "scan: chain $index of [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}

# scan port buffers
# a scan port that meets a flop or a gate straight gets a buffer of its own, beside the pin
# for an input and beside its driver for an output
if {[setting scan_port_buffers]} {
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    set name scan_port_buffer_$port_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    $bterm disconnect
    $bterm connect $port_net
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm X] connect $net
      set box [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 20 * $dbu)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 20 * $dbu)}]
      $buffer setLocation $x $y
    } else {
      [$buffer findITerm X] connect $port_net
      [$buffer findITerm A] connect $net
      $buffer setLocation {*}[[[driver_of $net] getInst] getLocation]
    }
    $buffer setPlacementStatus PLACED
    incr port_buffers
  }
  puts "scan: $port_buffers scan ports buffered"
}

# scan nets across the core
# every mode holds scan_en and test_mode by case analysis, and the repair leaves a constant
# net alone, so they are released here to get their buffer trees like any other net
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

write_db [setting backend_dir]/scan.odb
