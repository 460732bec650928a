set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set_thread_count 4
set start [clock seconds]

read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# typical liberty, for the load pin capacitance
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  read_liberty $sram_lib_dir/${master}_typ_1p20V_25C.lib
}
# the constraints propagate the clocks only once the tree is built, and the placement
# estimate leaves ideal clock nets out
set ::clock_tree_built 1
read_sdc constraints/hilsa_zb_func.sdc
set scene [lindex [sta::scenes] 0]

set metal_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend metal_layers [$layer getName]
    if {[$layer getUpperLayer] ne "NULL"} {
      lappend cut_layers [[$layer getUpperLayer] getName]
    }
  }
}

# vias by cut layer and cut count
proc via_cut {via} {
  global via_cuts
  set name [$via getName]
  if {![info exists via_cuts($name)]} {
    set cuts 0
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        incr cuts
      }
    }
    set via_cuts($name) [list [[[$via getBottomLayer] getUpperLayer] getName] $cuts]
  }
  return $via_cuts($name)
}

# routed length by layer from the wire's paths; a path or junction starts afresh, and a via
# keeps the point and moves to the other layer
proc decode_wire {wire} {
  global decoder
  set lengths [dict create]
  set vias [dict create]
  set multi_cut 0
  set virtual 0
  $decoder begin $wire
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last ""
      if {$opcode in [list $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        incr virtual
      }
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last last_x last_y
        dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set last [list $x $y]
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      lassign [via_cut $via] cut cuts
      dict incr vias $cut
      if {$cuts > 1} {
        incr multi_cut
      }
      set layer [[$decoder getLayer] getName]
    }
  }
  list $lengths $vias $multi_cut $virtual
}

proc pin_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# clock network pins as the timer traces them
proc in_clock_network {net} {
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [pin_name $iterm]]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    set pin [sta::find_pin [$bterm getName]]
    if {$pin ne "NULL" && $pin ne "" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  lappend nets $net
}
if {![llength $nets]} {
  error "net_lengths: no routed signal or clock nets in $::env(DB)"
}

# routed wires
set decoder [odb::dbWireDecoder]
set routed [dict create]
set multi_cut_total 0
set virtual_total 0
foreach net $nets {
  lassign [decode_wire [$net getWire]] lengths vias multi_cut virtual
  dict set routed [$net getName] [list $lengths $vias $multi_cut]
  incr multi_cut_total $multi_cut
  incr virtual_total $virtual
}
puts "net_lengths: [llength $nets] routed nets decoded, $multi_cut_total multi-cut vias, $virtual_total virtual paths, [expr {[clock seconds] - $start}] s"

# steiner length
# with 1 fF/um and no resistance, the placement estimate's wire capacitance in fF is its
# length in um; a second estimate at 2 fF/um for clocks shows which nets take the clock values
set_wire_rc -signal -resistance 0 -capacitance 0.001
set_wire_rc -clock -resistance 0 -capacitance 0.001
estimate_parasitics -placement
set steiner [dict create]
set sta_nets [dict create]
foreach net $nets {
  set name [string map {\\ ""} [$net getName]]
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "net_lengths: net $name not found in the timer"
  }
  dict set sta_nets [$net getName] $sta_net
  dict set steiner [$net getName] [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
}
set_wire_rc -clock -resistance 0 -capacitance 0.002
estimate_parasitics -placement
puts "net_lengths: placement estimates done, [expr {[clock seconds] - $start}] s"

# one row a net
set channel [open $::env(OUT) w]
puts $channel [join [concat {net kind estimate_rc sig_type pins macro_pins driver} \
  [lmap layer $metal_layers {string cat $layer _um}] $cut_layers {multi_cut_vias routed_um steiner_um load_pin_cap_ff}] ,]
set counts [dict create]
foreach net $nets {
  set name [string map {\\ ""} [$net getName]]
  if {[string first , $name] >= 0} {
    error "net_lengths: net name $name holds a comma"
  }
  set sta_net [dict get $sta_nets [$net getName]]
  set length [dict get $steiner [$net getName]]
  set clock_length [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  if {$length <= 0.0} {
    set estimate_rc none
  } elseif {$clock_length > 1.5 * $length} {
    set estimate_rc clock
  } else {
    set estimate_rc signal
  }
  set kind [expr {[in_clock_network $net] ? "clock" : "signal"}]
  dict incr counts "$kind nets with $estimate_rc values"
  set macro_pins 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_pins
    }
  }
  lassign [dict get $routed [$net getName]] lengths vias multi_cut
  set row [list $name $kind $estimate_rc [$net getSigType] [expr {[$net getITermCount] + [$net getBTermCount]}] \
    $macro_pins [driver_name $net]]
  set routed_length 0
  foreach layer $metal_layers {
    set value [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    set routed_length [expr {$routed_length + $value}]
    lappend row [format %.3f [expr {$value / double($dbu)}]]
  }
  foreach cut $cut_layers {
    lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
  }
  lappend row $multi_cut [format %.3f [expr {$routed_length / double($dbu)}]] [format %.3f $length] \
    [format %.4f [expr {[$sta_net pin_capacitance $scene max] * 1e15}]]
  puts $channel [join $row ,]
}
close $channel
dict for {key count} $counts {
  puts "net_lengths: $key: $count"
}
puts "net_lengths: [llength $nets] nets written to $::env(OUT), [expr {[clock seconds] - $start}] s"
