# parasitics by corner
# the kit's calibrated rules give nominal values, and slow and fast are scaled by the spread
# of its max and min rule sets about their nominal, as for the hand-off views. adjust_rc
# scales the nominal extraction, not the last scaled one, so fast takes its own factors
proc extract_corners {prefix} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  adjust_rc -res_factor 1.035 -cc_factor 1.107 -gndc_factor 1.141
  write_spef ${prefix}_slow.spef
  adjust_rc -res_factor 0.965 -cc_factor 0.886 -gndc_factor 0.864
  write_spef ${prefix}_fast.spef
}

# the typical and slow files as above, and a fast file at the fast factors divided by the
# slow ones: 0.932 of nominal resistance, 0.800 of coupling and 0.757 of ground capacitance,
# below the fast rule set. the repair and closure stages read and write this fast file, and
# keep it so that their databases stay as released
proc extract_corners_fast_by_ratio {prefix} {
  set factors {slow {1.035 1.107 1.141} fast {0.965 0.886 0.864}}
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  lassign [dict get $factors slow] slow_res slow_cc slow_gndc
  adjust_rc -res_factor $slow_res -cc_factor $slow_cc -gndc_factor $slow_gndc
  write_spef ${prefix}_slow.spef
  lassign [dict get $factors fast] fast_res fast_cc fast_gndc
  adjust_rc -res_factor [expr {$fast_res / $slow_res}] -cc_factor [expr {$fast_cc / $slow_cc}] \
    -gndc_factor [expr {$fast_gndc / $slow_gndc}]
  write_spef ${prefix}_fast.spef
}

# new and moved nets take parasitics estimated from their pins until they are routed and
# extracted, since with the routed source a net would keep its old wires
proc estimate_nets {nets} {
  est::set_parasitics_src placement
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
  est::set_parasitics_src detailed_routing
}
