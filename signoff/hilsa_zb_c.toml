include = "signoff/hilsa_zb.limits.toml"
design = "revision_c/design.json"

# revision C, the layout of release 3.0, as make c-gds writes it
[vars]
layout = "build/c/backend"

[files]
synth = "build/c/flow/1_synth.v"
odb = "$layout/final.odb"
gds = "$layout/hilsa_zb.gds"

# margins of revisions B and C, since their slow and fast parasitics are scaled from one nominal extraction
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.03

# modes
[[mode]]
name = "func"
sdc = ["constraints/hilsa_zb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hilsa_zb_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hilsa_zb_bist.sdc"]

# kit macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and stitched into chains after placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req_q", "u_cdc.cfg_ack_q", "u_cdc.snap_req_q", "u_cdc.snap_ack_q", "u_reset_sync.stage2_q"]
reason = "request and acknowledge of the four-phase handshakes, and the synchronized core reset that tells the hclk side a BIST start is lost, each through a two-flop hilsa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_data_q", "u_cdc.snap_data_q"]
reason = "held configuration and snapshot words, loaded through a clock gate whose enable follows the synchronized request; the gate that loads each word stays shut while its own domain is in reset, so a word never changes while the other clock may capture it"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "bist"]
reason = "asserted asynchronously and released through hilsa_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizer passes rst_core_n straight to the flops, and the tester holds it steady while it shifts"

# inputs that the specification leaves undecoded
[[allow]]
what = "unread_input"
names = ["hsize", "hburst", "hprot", "htrans[0]", "haddr[0]", "haddr[1]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "span_data[178]", "span_data[179]", "span_data[180]", "span_data[181]", "span_data[182]", "span_data[183]", "span_data[184]", "span_data[185]", "span_data[186]", "span_data[187]", "span_data[188]", "span_data[189]", "span_data[190]", "span_data[191]"]
reason = "hsize, hburst and hprot are not decoded, every transfer is a word access, no register has bits 31 to 24, and span bits 191 to 178 are reserved"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has no wait states and never answers ERROR, so hreadyout is tied high and hresp low"

# hand-off views of release 3.0, built by make c-views from revision C's final database
[[rebuilt]]
committed = "views_3.0/hilsa_zb.lef"
built = "$layout/views/hilsa_zb.lef"

[[rebuilt]]
committed = "views_3.0/hilsa_zb_*.lib"
built = "$layout/views/hilsa_zb_*.lib"

[[rebuilt]]
committed = "views_3.0/hilsa_zb_*.sdc"
built = "$layout/views/hilsa_zb_*.sdc"
