# revision C, the all-layer layout of release 3.0
# revision B's settings on the source of release 3.0, in a build folder of its own
source flow/revision_b.tcl

dict set settings netlist build/c/flow/1_synth.v
dict set settings flow_dir build/c/flow
dict set settings backend_dir build/c/backend

# the setup repair after the tree left chains of up to 35 rebuffer cells on the side branch
# of a clock gate's enable net, 1.7 ns over the clock at the tree stage, so chains of four
# or more are taken out and the repair runs again without buffering
dict set settings rebuffer_chain 4

# the fine walk's gate enable, driven by a weak cell over a long wire, missed by 0.4 ns after
# the repair at global route, so distant enable drivers get a strong buffer before the repair
dict set settings enable_driver_distance 200
