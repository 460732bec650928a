set_thread_count 8

# revision settings
# every stage takes its paths and each setting in which the revisions differ from here;
# REVISION picks the file, and revision A's file holds the values of its releases
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "a"}]
set settings {}
source flow/revision_$revision.tcl
proc setting {name} {
  dict get $::settings $name
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# liberty by corner
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $sram_macros {
  read_liberty -corner slow $sram_dir/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
}

# constraints are read once the design is linked, and a name that matches
# nothing stops the stage
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  foreach line [split $messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
      error "$sdc_file: $line"
    }
  }
  source $::platform_dir/setRC.tcl
  foreach command [setting wire_rc] {
    {*}$command
  }
}
