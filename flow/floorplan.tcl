source flow/kit.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
  read_lef $sram_dir/lef/$macro.lef
}
read_verilog [setting netlist]
link_design hilsa_zb
read_constraints constraints/hilsa_zb_func.sdc

# synthesis buffers
# abc's buffers are taken out here, and placement repair puts in its own
remove_buffers

# tie cells, one for each load
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]

# core outline
# fixed at RTL freeze at 6,410 sites by 407 rows, so that a new synthesis cannot move it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
set core_width [expr {6410 * $site_width}]
set core_height [expr {407 * $row_height}]

# the margin holds the supply rails, so the rows and tracks stay aligned to the die
set margin_x 40.32
set margin_y 41.58
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]

# routing tracks
# on the cells' own grid, which the platform's Metal2 to Metal5 tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# macros by set and kind
set macro_kinds {depth RM_IHPSG13_2P_512x32_c2_bm_bist color RM_IHPSG13_1P_512x32_c2_bm_bist coarse RM_IHPSG13_2P_256x32_c2_bm_bist}
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {![regexp {^u_buf([01])\.u_(depth|color|coarse)([0-2]?)\.u_macro$} [$inst getName] -> set kind index]} {
    error "macro [$inst getName] is not one of the line buffers' macros"
  }
  if {[$master getName] ne [dict get $macro_kinds $kind]} {
    error "macro [$inst getName] is a [$master getName]"
  }
  set sram($set,$kind$index) $inst
  incr macro_count
}
if {$macro_count != 14} {
  error "found $macro_count macros, expected 14"
}

# the side that holds a macro's signal pins as drawn in its LEF
proc pin_side {master} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  expr {$sum / $count < [$master getHeight] / 2.0 ? "south" : "north"}
}

# the orientation that turns the pins toward the given side
proc facing {inst side} {
  expr {[pin_side [$inst getMaster]] eq $side ? "R0" : "MX"}
}

proc height_um {inst} {
  set master [$inst getMaster]
  expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc width_um {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# macro stack, south to north
# set 1 colour and coarse strip on the south edge, channel S1, set 1 depth strip,
# the central channel, set 0 depth strip, channel N0, set 0 colour and coarse strip
set west_column 440.0
set outer_channel 80.0
set depth_gap 60.0
set edge_strip [height_um $sram(0,color0)]
set depth_strip [height_um $sram(0,depth0)]
set set1_depth_y [snap [expr {$core_y0 + $edge_strip + $outer_channel}] $row_height]
set set0_depth_y [snap [expr {$core_y1 - $edge_strip - $outer_channel - $depth_strip}] $row_height]
set central_channel [expr {$set0_depth_y - $set1_depth_y - $depth_strip}]
set strip_x [snap [expr {$core_x0 + $west_column}] $site_width]
set east_column [expr {$core_x1 - $strip_x - 3 * [width_um $sram(0,depth0)] - 2 * $depth_gap}]
puts [format "floorplan: central channel %.2f um, east column %.2f um" $central_channel $east_column]
if {$central_channel < 300.0 || $east_column < 200.0} {
  error "the core is too small for the macro stack"
}

foreach set {0 1} {
  if {$set == 0} {
    set facing_side south
  } else {
    set facing_side north
  }

  # depth strip
  set x $strip_x
  foreach name {depth0 depth1 depth2} {
    set inst $sram($set,$name)
    set y [expr {$set == 0 ? $set0_depth_y : $set1_depth_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing $inst $facing_side]
    set x [snap [expr {$x + [width_um $inst] + $depth_gap}] $site_width]
  }

  # colour and coarse strip, flush with the core edge
  set x $strip_x
  foreach name {coarse color0 color1 color2} {
    set inst $sram($set,$name)
    set y [expr {$set == 0 ? $core_y1 - [height_um $inst] : $core_y0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing $inst $facing_side]
    set x [snap [expr {$x + [width_um $inst] + $depth_gap}] $site_width]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# placement halos
# the rows are cut for the detailed placer and a blockage covers each halo for the
# global placer, which does not look at rows
cut_rows -halo_width_x 20 -halo_width_y 20
set halo [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# io pins
# clk_core and rst_core_n enter on the west edge at the middle of the central channel,
# the span port above them on the west edge, the pixel port on the east edge, and the
# ahb and test ports on the south edge under the west column, each bus in bit order
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc spread_pins {names edge low high} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {($high - $low) / double([llength $names] - 1)}]
  set position $low
  foreach name $names {
    switch $edge {
      west {
        place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -pin_size {0.72 0.2} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $position] -pin_size {0.72 0.2} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $name -layer Metal2 -location [list $position 0] -pin_size {0.2 0.72} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

set channel_middle [expr {$set1_depth_y + $depth_strip + $central_channel / 2.0}]
spread_pins {rst_core_n clk_core} west [expr {$channel_middle - 12.0}] $channel_middle
spread_pins [concat span_valid span_ready [bits span_data 192]] west [expr {$channel_middle + 24.0}] [expr {$core_y1 - 24.0}]
spread_pins [concat pix_valid pix_ready pix_eol [bits pix_line 11] [bits pix_data 96]] east \
  [expr {$channel_middle - 300.0}] [expr {$channel_middle + 300.0}]
spread_pins [concat hclk hresetn hsel hready [bits htrans 2] hwrite [bits hsize 3] [bits hburst 3] [bits hprot 4] \
  [bits haddr 12] [bits hwdata 32] hreadyout hresp [bits hrdata 32] scan_en test_mode [bits scan_in 9] [bits scan_out 9]] \
  south [expr {$core_x0 + 20.0}] [expr {$core_x0 + $west_column - 20.0}]

# scan flops
# swapped before the grid is built, since scan_replace stops on a database with one,
# and stitched by location once the design is placed. Until then every scan enable
# hangs on scan_en and every scan input on its own flop's output, so that no pin floats.
scan_replace
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}

write_db [setting flow_dir]/2_floorplan.odb
