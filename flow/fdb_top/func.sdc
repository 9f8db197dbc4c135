# fdb_top functional mode (ps, fF)

# Clocks
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 24 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test controls
# Scan shift and the clock gates' test enable are off in functional mode. The flow leaves them
# free, so that the shift paths get hold repair at the functional period, and sign-off sets
# FDB_TEST_PINS_HELD to hold them at 0. scan_en has no input delay in this mode, so no path starts
# at it; it changes only in shift mode, whose SDC times it against the shift clocks.
if {[info exists ::env(FDB_TEST_PINS_HELD)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Scan links into and between partitions, setup only
# Chains 0 to 3 enter rep0 from the scan_in ports and pass through rep1, rep2 and rep3 to the central
# engine on plain top wires.
# In this mode scan_en is 0, each partition's scan_in[k] reaches only the SI pin of its chain's
# first scan flop, whose SE pin scan_en reaches through buffers, and that flop's next state does not
# depend on SI while SE is 0. So no value on these wires is captured here; shift mode times them at
# 10 ns. tests/scan_links checks those facts on the partitions' final netlists and the flop's
# Liberty. Their hold stays checked, as shift needs it. In the first pass, timed at 800 ps, they
# were the worst flat setup paths (-488 ps), as the wires go round the central strip. The exception
# names only the receiving partition's scan_in pins, which the previous partition's scan_out (for
# rep0, the scan_in port) alone drives: a second -through on the scan_out pins matched nothing in the
# flat netlist.
set_false_path -setup -through [get_pins {u_rep0/scan_in[*]}]
# (scan link rep0 to rep1, as above)
set_false_path -setup -through [get_pins {u_rep1/scan_in[*]}]
# (scan link rep1 to rep2, as above)
set_false_path -setup -through [get_pins {u_rep2/scan_in[*]}]
# (scan link rep2 to rep3, as above)
set_false_path -setup -through [get_pins {u_rep3/scan_in[*]}]
# (scan link rep3 to the central engine, as above)
set_false_path -setup -through [get_pins {u_central/scan_in[*]}]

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

# clk: scan chains 0 to 4 outside shift
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
# Chains 0 to 3 end on the engine's lockup latches, which pass the last bit on half a period after
# the edge, so scan_out keeps only 100 ps outside the block outside shift. The chip captures no
# scan_out in functional mode.
set_output_delay {*}$core -max 100 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# clk: core reset
# rst_n is asserted asynchronously and released through the core reset synchronizer. It keeps a
# one-period bound so that the release reaches both synchronizer stages in the same cycle, and has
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

# ring_clk: scan chain 5 outside shift
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[5]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[5]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[5]}]

# ring_clk: ring reset
# ring_rst_n is asynchronous like rst_n, released through the ring reset synchronizer, and bound
# by one ring period.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# clk and ring_clk crossing
# The clocks are asynchronous. Every path between them ends at the first stage of a two-flop
# synchronizer (request, acknowledge, reset) or at handshake data that is held stable until the
# synchronized request is seen. One period of the receiving clock bounds the skew between data and
# request, so the data has settled before the second synchronizer stage lets the request through. Hold is not
# checked because the receiving side never samples a changing word.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
