# Tomball-FDB replica partition: limits from the specification (Clocks, modes, I/O; Floorplan; Targets)
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice the planned 21,000 cells

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail

[routing]
top_layer = "M6"                   # partitions route M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0      # per 256x64 SRAM
macro_mw.fakeram7_256x32 = 2.0     # per 256x32 SRAM

# Core clock, 1.25 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.024]

# Scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.024]

# Outline at RTL freeze: 52% starting utilization (19,675 um2)
[[goal]]
figure = "die_area_um2"
max = 20000
