include = "signoff/fdb_replica.limits.toml"
design = "designs/fdb_replica.json"

[files]
synth = "build/fdb_replica/results/asap7/fdb_replica/base/1_2_yosys.v"
odb = "build/fdb_replica/results/asap7/fdb_replica/base/6_final.odb"
gds = "build/fdb_replica/results/asap7/fdb_replica/base/6_final.gds"

# Functional mode holds scan_en and test_mode at 0; shift mode runs both clocks at 10 ns.
[[mode]]
name = "func"
sdc = ["flow/fdb_replica/func.sdc"]
vars = { FDB_TEST_PINS_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["flow/fdb_replica/shift.sdc"]

# Partition budgets, derived per interface from the routed top's wires (Tomball-FDB specification,
# Budgets and margins). The first entry is the loosest of them, and each named entry holds its own
# interface to its budget.
[[timing.port]]
name = ["*"]
input_ns = [0.3, 0.343]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
against = "mean"

# scan_en in shift: the top's window (integration notes, Scan) and 600 ps for the top's tree
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [-0.035, 4.6]

[[timing.port]]
name = ["key_i*", "rb_req_i*", "rst_n", "half_i", "pipe_i*", "scan_en", "test_mode"]
input_ns = [-0.035, 0.373]

[[timing.port]]
name = ["upd_i*"]
input_ns = [-0.035, 0.363]

[[timing.port]]
name = ["lrn_credit_i"]
input_ns = [0.015, 0.343]

[[timing.port]]
name = ["res_o*", "rb_rsp_o*"]
output_ns = [-0.045, 0.476]

[[timing.port]]
name = ["lrn_o*"]
output_ns = [-0.06, 0.541]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; test_mode only enables the clock gates in test"

# A replica's registers are read-only or cleared by any write, so the write data is never read.
[[allow]]
what = "unread_input"
names = ["rb_req_i[0]", "rb_req_i[1]", "rb_req_i[2]", "rb_req_i[3]", "rb_req_i[4]", "rb_req_i[5]", "rb_req_i[6]", "rb_req_i[7]", "rb_req_i[8]", "rb_req_i[9]", "rb_req_i[10]", "rb_req_i[11]", "rb_req_i[12]", "rb_req_i[13]", "rb_req_i[14]", "rb_req_i[15]", "rb_req_i[16]", "rb_req_i[17]", "rb_req_i[18]", "rb_req_i[19]", "rb_req_i[20]", "rb_req_i[21]", "rb_req_i[22]", "rb_req_i[23]", "rb_req_i[24]", "rb_req_i[25]", "rb_req_i[26]", "rb_req_i[27]", "rb_req_i[28]", "rb_req_i[29]", "rb_req_i[30]", "rb_req_i[31]"]
reason = "write data of the register bus: a replica's registers are read-only or cleared by any write"

# Each chain ends on a lockup latch before its scan_out buffer (flow/common/cts_pre.tcl).
[[allow]]
what = "latch"
names = ["fdb_lockup_0", "fdb_lockup_1", "fdb_lockup_2", "fdb_lockup_3"]
reason = "lockup latches at the chain ends: scan_out changes half a shift period after the edge, so the next partition's first scan flop needs no hold delay cells"
