# typical corner, cells and macros
# the cells come from the platform's copy, which the flow times with, not from the newer kit revision
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}

read_db $::env(DB)
read_sdc $::env(SDC)

# extracted parasitics once the design is routed, else estimates from placement
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set_propagated_clock [all_clocks]
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation -report_unannotated
report_power
report_power -format json -digits 6 > $::env(REPORT)
