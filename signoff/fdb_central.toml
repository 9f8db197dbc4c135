include = "signoff/fdb_central.limits.toml"
design = "designs/fdb_central.json"

[files]
synth = "build/fdb_central/results/asap7/fdb_central/base/1_2_yosys.v"
odb = "build/fdb_central/results/asap7/fdb_central/base/6_final.odb"
gds = "build/fdb_central/results/asap7/fdb_central/base/6_final.gds"

# Functional mode holds scan_en and test_mode at 0; shift mode runs both clocks at 10 ns.
[[mode]]
name = "func"
sdc = ["flow/fdb_central/func.sdc"]
vars = { FDB_TEST_PINS_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["flow/fdb_central/shift.sdc"]

# Partition budgets, derived per interface from the routed top's wires (Tomball-FDB specification,
# Budgets and margins). The first entry is the loosest of them, and each named entry holds its own
# interface to its budget.
[[timing.port]]
name = ["*"]
input_ns = [0.3, 0.373]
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
name = ["rb_req_i*", "rst_n", "scan_en", "test_mode"]
input_ns = [-0.035, 0.373]

[[timing.port]]
name = ["lrn0_i*", "lrn1_i*", "lrn2_i*", "lrn3_i*"]
input_ns = [0.015, 0.428]

[[timing.port]]
name = ["lrn_credit_o*"]
output_ns = [-0.06, 0.576]

[[timing.port]]
name = ["upd_west_o*"]
output_ns = [-0.06, 0.566]

[[timing.port]]
name = ["upd_east_o*"]
output_ns = [-0.045, 0.446]

[[timing.port]]
name = ["slot_o", "rb_rsp_o*"]
output_ns = [-0.045, 0.476]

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

# Record bits 119:114 are reserved and always 0 (Tomball-FDB interface, Words and records).
[[allow]]
what = "constant_output"
names = ["upd_west_o[114]", "upd_east_o[114]", "upd_west_o[115]", "upd_east_o[115]", "upd_west_o[116]", "upd_east_o[116]", "upd_west_o[117]", "upd_east_o[117]", "upd_west_o[118]", "upd_east_o[118]", "upd_west_o[119]", "upd_east_o[119]"]
reason = "reserved bits of the update record are constant by the record format"

# The engine has no clock gate, so nothing reads the clock gates' test enable.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the central engine has no clock gate; the port stays for a uniform partition interface"

# Each chain ends on a lockup latch before its scan_out buffer (flow/common/cts_pre.tcl).
[[allow]]
what = "latch"
names = ["fdb_lockup_0", "fdb_lockup_1", "fdb_lockup_2", "fdb_lockup_3"]
reason = "lockup latches at the chain ends: scan_out changes half a shift period after the edge, so the next partition's scan flop needs no hold delay cells"
