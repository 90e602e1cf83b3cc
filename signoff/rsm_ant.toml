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
odb = "build/ant/flow/final.odb"
gds = "build/ant/flow/views/rsm.gds"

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
from = ["u_ring_node.req", "u_regfile.ack", "u_core_reset.hold_q"]
reason = "request, acknowledge and core reset state of the ring handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_addr", "u_ring_node.req_wdata", "u_regfile.rdata"]
reason = "operands held stable by the four-phase handshake and loaded through clock gates enabled from the synchronized request or acknowledge"

[[coverage.exclude]]
module = "rsm_geometry"
text = ["range[16] <= range_shifted[19] ? 19'h7FFFF : range_shifted[18:0];"]
reason = "each offset is saturated to 19 bits (8,192 m) before the range is formed, so the range stays below 454,100 in 1/32 m (about 14,190 m) and bit 19 of range_shifted, which stands for 16,384 m, is never set"

[[coverage.exclude]]
module = "rsm_mbist"
text = ["default: begin"]
reason = "state is only ever loaded with the five codes of state_t, so codes 5 to 7 cannot occur"

[[coverage.exclude]]
module = "rsm_sequencer"
text = ["end else if (bank_busy == 8'd0) begin"]
reason = "the lanes, the crossbar and the bank units have a fixed depth and never stall, so the last bank write ends 16 cycles after geo_busy falls while the drain count ends at 22, and bank_busy is always low when the count has run out"

[[coverage.exclude]]
module = "rsm_sequencer"
text = ["iter_cycles <= cycle_count == 16'hFFFF ? cycle_count : cycle_count + 16'd1;"]
reason = "an iteration waits on no input and lasts at most 1,300 + 16,400/LANES cycles (assertion a_budget), so cycle_count, restarted by geo_start, is far below 65,535 at solve_done"

[[coverage.exclude]]
module = "rsm_solver"
text = ["if (distance > 9'sd84) begin"]
reason = "amount never exceeds 37, so distance never exceeds 72: the scaling shift is at most 28 because every sum is below 2^42 and g_k squared is at most A_kk times E, the mantissa shift is at most 49 - 15 and the numerator shift at most 49 - 12"

[[coverage.exclude]]
module = "rsm_solver"
text = ["default: phase_next = IDLE;"]
reason = "phase is only ever loaded with the nine codes of phase_t, so codes 9 to 15 cannot occur"

[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "release 1.0.1 adds antenna diodes to release 1.0's layout and lays its wires again: no cell of 1.0 moves and the logic is 1.0's"

# the release's own targets on the frozen check's figures
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 3,496 diodes at the macros (2,920 macro inputs and 576 cell inputs behind macro outputs),
# and room for the antenna rounds of the route stage and for 1.0's ECO rounds
[[goal]]
figure = "cells_added"
max = 4000
