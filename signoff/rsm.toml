include = "signoff/rsm.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

[files]
synth = "build/flow/synth/results/ihp-sg13g2/rsm/base/1_2_yosys.v"

[[mode]]
name = "func"
sdc = ["constraints/rsm.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsm.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/rsm.sdc"]
vars = { MODE = "mbist" }

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow replaces every flop by its scan flop and stitches eight chains after global placement, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "each reset port is sampled as data by the two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so scan controls the reset pins directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_regfile.ack_q", "u_core_reset.hold_q"]
reason = "request, acknowledge and core reset state of the ring handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata", "u_regfile.read_hold"]
reason = "operands held stable by the four-phase handshake and loaded through clock gates enabled from the synchronized request or acknowledge"
