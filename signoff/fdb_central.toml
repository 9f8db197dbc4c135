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

# Partition budgets (Tomball-FDB architecture, Budgets): 400 ps outside, -60 ps for hold, against the
# mean clock arrival at the port registers.
[[timing.port]]
name = ["*"]
input_ns = [-0.06, 0.4]
output_ns = [-0.06, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0
against = "mean"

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
