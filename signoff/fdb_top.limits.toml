# Tomball-FDB top level: limits from the specification (Clocks, modes, I/O; Floorplan; Targets)
kind = "block"
kit = "asap7"
cells = 20000                      # ceiling: twice the planned 10,000 top-level cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"                   # the top routes M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# Core clock, 1.25 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

# Register ring, 200 MHz, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.024]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.024]

# West edge: key ports
[[timing.port]]
name = ["key*"]
modes = ["func"]
input_ns = [0.0, 0.36]

# East edge: result ports
[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.32]

# North edge: register ring
[[timing.port]]
name = ["ring_i*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["ring_o*"]
modes = ["func"]
output_ns = [0.0, 2.5]

# Lookup rate per pipe, from the testbench's sustained workload
[[goal]]
figure = "bench_lookup_rate_mlps"
min = 1190

# Key-to-result latency, largest over every run and pipe (FIGURE latency_cycles)
[[goal]]
figure = "bench_latency_cycles"
max = 11

# Latency is fixed and equal for all pipes: largest minus smallest (FIGURE latency_spread_cycles)
[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline at RTL freeze: 52% starting utilization in each partition, 12 um channels (432.7 x 297.0 um)
[[goal]]
figure = "die_area_um2"
max = 130000
