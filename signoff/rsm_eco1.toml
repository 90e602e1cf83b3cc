include = "signoff/rsm.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/flow/synth/results/ihp-sg13g2/rsm/base/1_2_yosys.v"
odb = "build/eco1/flow/final.odb"
gds = "build/eco1/flow/views/rsm.gds"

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


[[mode]]
name = "func"
sdc = ["constraints/rsm.sdc", "eco/rsm_eco1.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rsm.sdc", "eco/rsm_eco1.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/rsm.sdc", "eco/rsm_eco1.sdc"]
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
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the layout of release 1.0: the changed cones are copied in and only new and resized cells are placed"
# The cells that the patch removed: 1.0's read multiplexer for bits 0 to 9 of the read hold
# register and the repair buffers on its nets, which drive nothing once the new cones are in
# (the "removed" lines of reports/eco1_patch.rpt).
except = [
  "u_regfile._1159_",
  "u_regfile._1158_",
  "u_regfile._1157_",
  "u_regfile._1156_",
  "u_regfile._1153_",
  "u_regfile._1155_",
  "u_regfile._1154_",
  "u_regfile._1147_",
  "u_regfile._1146_",
  "u_regfile._1145_",
  "u_regfile._1144_",
  "u_regfile._1143_",
  "u_regfile._1142_",
  "u_regfile._1152_",
  "u_regfile._1151_",
  "u_regfile._1150_",
  "u_regfile._1149_",
  "u_regfile._1178_",
  "u_regfile._1177_",
  "u_regfile._1176_",
  "u_regfile._1175_",
  "u_regfile._1174_",
  "u_regfile._1171_",
  "u_regfile._1170_",
  "u_regfile._1169_",
  "u_regfile._1166_",
  "u_regfile._1165_",
  "u_regfile._1164_",
  "u_regfile._1168_",
  "u_regfile._1167_",
  "u_regfile._1162_",
  "u_regfile._1161_",
  "u_regfile._1160_",
  "u_regfile._1173_",
  "u_regfile._1172_",
  "u_regfile._1194_",
  "u_regfile._1193_",
  "u_regfile._1187_",
  "u_regfile._1186_",
  "u_regfile._1185_",
  "u_regfile._1184_",
  "u_regfile._1183_",
  "u_regfile._1182_",
  "u_regfile._1181_",
  "u_regfile._1180_",
  "u_regfile._1179_",
  "u_regfile._1192_",
  "u_regfile._1191_",
  "u_regfile._1190_",
  "u_regfile.rebuffer23133",
  "u_regfile._1189_",
  "u_regfile._1188_",
  "u_regfile._1214_",
  "u_regfile._1213_",
  "u_regfile._1212_",
  "u_regfile._1211_",
  "u_regfile._1205_",
  "u_regfile._1204_",
  "u_regfile._1203_",
  "u_regfile.wire12423",
  "u_regfile._1202_",
  "u_regfile._1201_",
  "u_regfile._1196_",
  "u_regfile._1200_",
  "u_regfile._1195_",
  "u_regfile._1210_",
  "u_regfile._1209_",
  "u_regfile._1208_",
  "u_regfile._1207_",
  "u_regfile._1206_",
  "u_regfile._1233_",
  "u_regfile._1232_",
  "u_regfile.rebuffer23135",
  "u_regfile._1231_",
  "u_regfile._1230_",
  "u_regfile._1223_",
  "u_regfile._1222_",
  "u_regfile._1221_",
  "u_regfile._1220_",
  "u_regfile._1219_",
  "u_regfile._1216_",
  "u_regfile._1218_",
  "u_regfile._1217_",
  "u_regfile._1215_",
  "u_regfile._1228_",
  "u_regfile._1227_",
  "u_regfile._1226_",
  "u_regfile.wire12422",
  "u_regfile._1225_",
  "u_regfile._1224_",
  "u_regfile._1254_",
  "u_regfile._1242_",
  "u_regfile._1241_",
  "u_regfile._1238_",
  "u_regfile._1237_",
  "u_regfile._1234_",
  "u_regfile._1236_",
  "u_regfile._1235_",
  "u_regfile._1240_",
  "u_regfile._1239_",
  "u_regfile._1253_",
  "u_regfile._1252_",
  "u_regfile._1251_",
  "u_regfile._1248_",
  "u_regfile._1247_",
  "u_regfile._1246_",
  "u_regfile.wire12500",
  "u_regfile._1250_",
  "u_regfile._1249_",
  "u_regfile._1245_",
  "u_regfile._1244_",
  "u_regfile._1243_",
  "u_regfile._1273_",
  "u_regfile._1272_",
  "u_regfile._1271_",
  "u_regfile._1270_",
  "u_regfile._1263_",
  "u_regfile._1262_",
  "u_regfile._1261_",
  "u_regfile._1260_",
  "u_regfile._1259_",
  "u_regfile._1256_",
  "u_regfile._1258_",
  "u_regfile._1257_",
  "u_regfile._1255_",
  "u_regfile._1268_",
  "u_regfile._1267_",
  "u_regfile._1266_",
  "u_regfile._1265_",
  "u_regfile._1264_",
  "u_regfile._1292_",
  "u_regfile._1291_",
  "u_regfile._1290_",
  "u_regfile._1289_",
  "u_regfile._1277_",
  "u_regfile._1276_",
  "u_regfile._1275_",
  "u_regfile._1288_",
  "u_regfile._1287_",
  "u_regfile._1286_",
  "u_regfile._1285_",
  "u_regfile._1284_",
  "u_regfile._1281_",
  "u_regfile._1282_",
  "u_regfile._1280_",
  "u_regfile._1279_",
  "u_regfile._1278_",
  "u_regfile._1316_",
  "u_regfile._1315_",
  "u_regfile._1314_",
  "u_regfile._1313_",
  "u_regfile._1306_",
  "u_regfile._1305_",
  "u_regfile._1304_",
  "u_regfile._1303_",
  "u_regfile._1302_",
  "u_regfile._1298_",
  "u_regfile._1300_",
  "u_regfile._1297_",
  "u_regfile._1295_",
  "u_regfile._1294_",
  "u_regfile._1197_",
  "u_regfile._1293_",
  "u_regfile._1312_",
  "u_regfile._1311_",
  "u_regfile._1310_",
  "u_regfile.wire12415",
  "u_regfile._1309_",
  "u_regfile._1308_",
  "u_regfile._1307_",
  "u_regfile._1339_",
  "u_regfile._1327_",
  "u_regfile.wire12499",
  "u_regfile._1326_",
  "u_regfile._1323_",
  "u_regfile._1322_",
  "u_regfile._1319_",
  "u_regfile._1321_",
  "u_regfile._1320_",
  "u_regfile._1325_",
  "u_regfile._1324_",
  "u_regfile.fanout12927",
  "u_regfile._1338_",
  "u_regfile._1337_",
  "u_regfile._1332_",
  "u_regfile._1331_",
  "u_regfile.fanout12503",
  "u_regfile._1330_",
  "u_regfile._1329_",
  "u_regfile.wire15450",
  "u_regfile._1328_",
  "u_regfile._1336_",
  "u_regfile._1335_",
  "u_regfile._1334_",
  "u_regfile.wire12919"
]

# the ECO's own targets on the frozen check's figures
[[goal]]
figure = "cells_moved"
max = 0

# the patch removes 195 cells
[[goal]]
figure = "cells_removed"
max = 195

# the patch adds 756 cells; at most one repair buffer or antenna diode more for each
[[goal]]
figure = "cells_added"
max = 1512

# The two routes lay again 3,999 nets on the development copy: 994 new, 926 with changed pins,
# and 2,079 whose wire the first route laid. The router may move as many neighbours again.
[[goal]]
figure = "nets_rerouted"
max = 8000
