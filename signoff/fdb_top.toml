include = ["signoff/fdb_top.limits.toml", "flow/fdb_top/power_sources.toml"]
design = "designs/fdb_top.json"

[files]
synth = "build/fdb_top/results/asap7/fdb_top/base/1_2_yosys.v"
odb = "build/fdb_top/results/asap7/fdb_top/base/6_final.odb"
gds = "build/fdb_top/results/asap7/fdb_top/base/6_final.gds"

# Functional mode holds scan_en and test_mode at 0; shift mode runs both clocks at 10 ns.
[[mode]]
name = "func"
sdc = ["flow/fdb_top/func.sdc"]
vars = { FDB_TEST_PINS_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["flow/fdb_top/shift.sdc"]

# lk_hold has the result ports' budget, half the key ports' (Tomball-FDB architecture, Top ports)
[[timing.port]]
name = ["lk_hold"]
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["half", "slice_number*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan_en in shift changes from 1 to 4 ns after a rising edge (integration notes, Scan)
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [1.0, 4.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fdb_replica"
lef = "build/fdb_replica/fdb_replica.lef"
gds = "build/fdb_replica/final.gds"
lib = { slow = "build/fdb_replica/fdb_replica_ss.lib", typical = "build/fdb_replica/fdb_replica_tt.lib", fast = "build/fdb_replica/fdb_replica_ff.lib" }

[[macro]]
name = "fdb_central"
lef = "build/fdb_central/fdb_central.lef"
gds = "build/fdb_central/final.gds"
lib = { slow = "build/fdb_central/fdb_central_ss.lib", typical = "build/fdb_central/fdb_central_tt.lib", fast = "build/fdb_central/fdb_central_ff.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis; test_mode only enables the clock gates in test"

# Shift mode keeps the functional port delays against its 10 ns clocks
[[timing.port]]
name = ["key*", "half", "slice_number*"]
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["res*", "lk_hold"]
modes = ["shift"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["ring_i*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_o*"]
modes = ["shift"]
output_ns = [0.0, 2.5]

# Scan ports, as the SDCs give them: scan_in has 400 ps outside in functional mode, where scan_en
# keeps it out of use, and both have 2 ns of the 10 ns shift period. In functional mode scan_out[0..4]
# have 100 ps outside: chains 0 to 3 end on the engine's lockup latches, which pass the last bit on
# half a period after the edge, and the chip captures no scan_out in functional mode (integration
# notes, Scan). Chain 5 runs on ring_clk and has the ring ports' 2.5 ns in functional mode.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in[5]"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out[5]"]
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Clock-domain crossings between clk and ring_clk (Tomball-FDB top specification, Crossing; interface,
# Resets). Entries follow the drafts of the first full sign-off run of the top.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_master.ack_o", "u_reg_master.rsp_req_o", "u_ring_node.req_o", "u_ring_node.rsp_ack_o"]
reason = "the four-phase handshakes of the ring-to-core crossing: command request and acknowledge, response request and acknowledge, each into a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address_o", "u_ring_node.data_o", "u_ring_node.write_o"]
to = ["u_reg_master.bus_address_q", "u_reg_master.bus_data_q", "u_reg_master.bus_write_q"]
reason = "command words held by the ring node from its request until the acknowledge; the core takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_master.rsp_data_o", "u_reg_master.rsp_error_o"]
to = ["u_ring_node.data_o", "u_ring_node.error_register_q"]
reason = "response words held by the core from its response request until the acknowledge; the ring node takes them on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.rst_n", "u_core_reset_sync.stage1"]
modes = ["func", "shift"]
reason = "core reset, asserted asynchronously and released through its two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.rst_n", "u_ring_reset_sync.stage1"]
modes = ["func", "shift"]
reason = "ring reset, asserted asynchronously and released through its two-register synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_ring_reset_sync.rst_n"]
modes = ["func", "shift"]
reason = "each domain's synchronized reset is synchronized again into the other domain (interface, Resets)"

[[crossing]]
scheme = "static"
from = ["half", "slice_number*"]
reason = "the half and slice_number straps never change while the clocks run (interface, Top-level ports); the ring node compares them with the frame address"
