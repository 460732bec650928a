source flow/kit.tcl
source flow/parasitics_procs.tcl

read_db $::env(DB_IN)
set layout $::env(LAYOUT_DIR)

# final database, its views for streaming and simulation, and the corner parasitics
write_db $layout/final.odb
write_def $layout/hilsa_zb.def
write_verilog $layout/hilsa_zb.v
write_verilog -include_pwr_gnd $layout/hilsa_zb_power.v
extract_corners $layout/after
file copy -force $layout/after_typ.spef $layout/hilsa_zb.spef
report_design_area
