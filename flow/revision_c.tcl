# revision C, the all-layer layout of release 3.0
# revision B's settings on the source of release 3.0, in a build folder of its own
source flow/revision_b.tcl

dict set settings netlist build/c/flow/1_synth.v
dict set settings flow_dir build/c/flow
dict set settings backend_dir build/c/backend
