include = "signoff/fdb_replica.limits.toml"
name = "eco_example_hold"
design = "$eco/design.json"

[vars]
eco = "build/eco/example_hold"

[files]
synth = "$eco/synth.v"
odb = "$eco/results/asap7/fdb_replica/eco/6_final.odb"
gds = "$eco/results/asap7/fdb_replica/eco/6_final.gds"

# One delay cell is added and placed in a gap of the fill, and two nets are routed again. Every
# other cell, the clock tree, the ports and the outline stay as make signoff built them.
[frozen]
start = "$eco/frozen.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# The ECO's own targets: the slot register's hold miss (-17.7 ps, the worst of the 56 input-port
# endpoints at FF) is gone, so the worst hold slack is that of the next endpoint (-16.2 ps), and
# setup is no worse than the frozen run's -3.1 ps.
[[goal]]
figure = "hold_slack_ns"
min = -0.0165

[[goal]]
figure = "setup_slack_ns"
min = -0.0031

[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Functional mode holds scan_en and test_mode at 0; shift mode runs both clocks at 10 ns.
[[mode]]
name = "func"
sdc = ["$eco/src/flow/fdb_replica/func.sdc"]
vars = { FDB_TEST_PINS_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["$eco/src/flow/fdb_replica/shift.sdc"]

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
model = ["$eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$eco/src/tb/models/fakeram7_256x32.sv"]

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
