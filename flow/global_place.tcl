source flow/kit.tcl

read_db [setting flow_dir]/3_grid.odb
read_constraints constraints/hilsa_zb_func.sdc

# global placement
global_placement -density 0.60 -timing_driven -routability_driven -pad_left 1 -pad_right 1

# spare cells
if {[llength [setting spares]]} {
  place_spares {*}[setting spares]
}

# planned crossings of a macro strip
if {[llength [setting crossings]]} {
  plan_crossings {*}[setting crossings]
}

# cones of late inputs
foreach cone [setting late_cones] {
  pull_cone {*}$cone
}

# the timing-driven placer keeps the buffers of its own repair, which need their supplies
global_connect

write_db [setting flow_dir]/4_gplace.odb
