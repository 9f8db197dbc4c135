# fdb_top scan shift mode (ps, fF)

# Clocks
# Both clocks come from the tester at 100 MHz. Each chain holds registers of one clock only.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# test_mode opens every clock gate. scan_en has no case analysis: it is a data input against both
# shift clocks (below), so that its setup and hold at every scan flop's SE pin are timed.
set_case_analysis 1 [get_ports test_mode]

# Board
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get 10%. They are seen only when the partitions are read flat.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Port budgets count from the mean arrival of each clock at the top's own port registers, so the
# outside world is an I/O clock with that latency. Before the tree is built this is the ideal clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: keys, west edge
set keys [get_ports {key0[*] key1[*] key2[*] key3[*]}]
set_input_delay {*}$core -max 360 $keys
set_input_delay {*}$core -min 0 $keys

# clk: lk_hold, west edge
set_output_delay {*}$core -max 320 [get_ports lk_hold]
set_output_delay {*}$core -min 0 [get_ports lk_hold]

# clk: results, east edge
set results [get_ports {res0[*] res1[*] res2[*] res3[*]}]
set_output_delay {*}$core -max 320 $results
set_output_delay {*}$core -min 0 $results

# clk: scan chains 0 to 4, south edge
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# clk and ring_clk: scan enable, south edge
# scan_en may change only from 1 to 4 ns after a rising edge of either shift clock (integration
# notes, Scan), so it is stable for 6 ns before each capture edge and 1 ns after it.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 1000 [get_ports scan_en]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 1000 -add_delay [get_ports scan_en]
# Each of the two delays times scan_en against its own clock's scan flops. Seen from the other
# clock's flops it is a crossing, and the crossing bounds below (800 ps into clk) would put the
# 4 ns of tester delay against one receiving period. That pairing gets a bound of one shift
# period instead, which outranks the crossing bounds (it names a -through point), and which the
# clock's own delay also gives.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# clk: core reset
# rst_n is asserted asynchronously and released through the core reset synchronizer. It keeps the
# functional bound so that the release reaches both synchronizer stages in the same cycle, and has
# no hold check because the synchronizer absorbs a release next to the clock edge.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# clk: half and slice_number straps, west edge
# The straps never change while the clocks run. They are timed as key inputs all the same, which
# costs nothing and needs no exception.
set straps [get_ports {half slice_number[*]}]
set_input_delay {*}$core -max 360 $straps
set_input_delay {*}$core -min 0 $straps

# ring_clk: ring frames, north edge
set_input_delay {*}$ring -max 2500 [get_ports {ring_i[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_i[*]}]
set_output_delay {*}$ring -max 2500 [get_ports {ring_o[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_o[*]}]

# ring_clk: scan chain 5, south edge
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# ring_clk: ring reset
# ring_rst_n is asynchronous like rst_n, released through the ring reset synchronizer, and bound
# by one ring period.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk crossing
# The clocks stay asynchronous in shift, since the tester may run them from separate sources.
# Every path between them ends at the first stage of a two-flop synchronizer (request,
# acknowledge, reset) or at handshake data that is held stable until the synchronized request is
# seen. The functional bounds of one receiving period are kept, so the data has settled before the
# second synchronizer stage lets the request through. Hold is not checked because the receiving side
# never samples a changing word.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
