source flow/kit.tcl

read_db [setting flow_dir]/2_floorplan.odb

# supplies
# the macros' array supply runs on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails, TopMetal1 straps north to south, TopMetal2 straps east to west, and a
# ring whose TopMetal2 sides are the rails along the north and south edges
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {12.0 12.0} -spacings {6.0 6.0} -core_offsets {5.0 5.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 6.0 -pitch 100.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 5.0 -pitch 100.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid
# Metal5 straps cross the macros' VDD!, VDDARRAY! and VSS! pins on Metal4, and the
# 40 um pitch from a 15 um offset puts a pair over the VDD! pins beside the signal edge
# in either orientation
define_pdn_grid -macro -name sram -cells $sram_macros -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.5 -spacing 2.5 -pitch 40.0 -offset 15.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply taps
# each net enters through five pins on its TopMetal2 rails, three on the north rail at
# 1/6, 1/2 and 5/6 of the die width and two on the south rail at 1/3 and 2/3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die dx]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {20 * $dbu}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set north_rail ""
  set south_rail ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box getDX] < $die_width / 2} continue
      if {$north_rail eq "" || [$box yMax] > [$north_rail yMax]} {
        set north_rail $box
      }
      if {$south_rail eq "" || [$box yMin] < [$south_rail yMin]} {
        set south_rail $box
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach {rail fraction} [list $north_rail [expr {1.0 / 6}] $north_rail 0.5 $north_rail [expr {5.0 / 6}] \
                               $south_rail [expr {1.0 / 3}] $south_rail [expr {2.0 / 3}]] {
    set center [expr {[$die xMin] + round($die_width * $fraction)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$center - $tap_length / 2}] [$rail yMin] [expr {$center + $tap_length / 2}] [$rail yMax]
    $bpin setPlacementStatus FIRM
  }
}

# macros and taps, since the cells join the rails once they are placed
check_power_grid -floorplanning -net VDD
check_power_grid -floorplanning -net VSS

write_db [setting flow_dir]/3_grid.odb
