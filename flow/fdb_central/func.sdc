# fdb_central, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 24 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have only a typical view, so they are derated twice as far as the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# test pins
# The flow leaves scan_en and test_mode free, so that shift paths get hold repair at the
# functional period. Sign-off sets FDB_TEST_PINS_HELD and holds them at their functional value.
if {[info exists ::env(FDB_TEST_PINS_HELD)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {![info exists ::env(FDB_ABSTRACT)]} {
  # scan_en only changes in shift mode, at 10 ns, and sign-off holds it at 0 here. Its setup at
  # 800 ps would only grow the buffer tree to every scan flop, so the flow checks its hold alone.
  # The abstract keeps the setup arc for the top's shift mode.
  set_false_path -setup -from [get_ports scan_en]
}

# drive and load
# Outputs carry the top's wire and the receivers' pins as measured on the routed top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 35.0 [get_ports lrn_credit_o*]
set_load 45.0 [get_ports upd_west_o*]
set_load 15.0 [get_ports upd_east_o*]
set_load 40.0 [get_ports {slot_o rb_rsp_o*}]
set_load 10.0 [get_ports scan_out*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# learn links from the replicas, credits back
set_input_delay {*}$outside -max 428 [get_ports {lrn0_i* lrn1_i* lrn2_i* lrn3_i*}]
set_input_delay {*}$outside -min 15 [get_ports {lrn0_i* lrn1_i* lrn2_i* lrn3_i*}]
set_output_delay {*}$outside -max 576 [get_ports lrn_credit_o*]
set_output_delay {*}$outside -min -60 [get_ports lrn_credit_o*]

# update ports to rep0 and rep1 (west) and to the top's east stations, and the slot mark
set_output_delay {*}$outside -max 566 [get_ports upd_west_o*]
set_output_delay {*}$outside -min -60 [get_ports upd_west_o*]
set_output_delay {*}$outside -max 446 [get_ports upd_east_o*]
set_output_delay {*}$outside -min -45 [get_ports upd_east_o*]
set_output_delay {*}$outside -max 476 [get_ports slot_o]
set_output_delay {*}$outside -min -45 [get_ports slot_o]

# register bus
set_input_delay {*}$outside -max 373 [get_ports rb_req_i*]
set_input_delay {*}$outside -min -35 [get_ports rb_req_i*]
set_output_delay {*}$outside -max 476 [get_ports rb_rsp_o*]
set_output_delay {*}$outside -min -45 [get_ports rb_rsp_o*]

# reset
set_input_delay {*}$outside -max 373 [get_ports rst_n]
set_input_delay {*}$outside -min -35 [get_ports rst_n]

# scan
# Every chain ends on a lockup latch, so scan_out changes half a period after the edge and a scan_in
# fed by another partition holds for at least that long less the clock allowance.
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min -35 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 300 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min -340 [get_ports scan_out*]
