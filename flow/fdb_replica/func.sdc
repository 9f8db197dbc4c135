# fdb_replica, functional mode (times in ps, loads in fF)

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
# Outputs carry the top's wire and the receiver's pins as measured on the routed top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 40.0 [get_ports {res_o* rb_rsp_o*}]
set_load 45.0 [get_ports lrn_o*]
set_load 90.0 [get_ports scan_out*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# keys from the top's stations, results to them
set_input_delay {*}$outside -max 373 [get_ports key_i*]
set_input_delay {*}$outside -min -35 [get_ports key_i*]
set_output_delay {*}$outside -max 476 [get_ports res_o*]
set_output_delay {*}$outside -min -45 [get_ports res_o*]

# update port from the central engine or the top's east stations
set_input_delay {*}$outside -max 363 [get_ports upd_i*]
set_input_delay {*}$outside -min -35 [get_ports upd_i*]

# learn link to the central engine, credit back
set_output_delay {*}$outside -max 541 [get_ports lrn_o*]
set_output_delay {*}$outside -min -60 [get_ports lrn_o*]
set_input_delay {*}$outside -max 343 [get_ports lrn_credit_i]
set_input_delay {*}$outside -min 15 [get_ports lrn_credit_i]

# register bus
set_input_delay {*}$outside -max 373 [get_ports rb_req_i*]
set_input_delay {*}$outside -min -35 [get_ports rb_req_i*]
set_output_delay {*}$outside -max 476 [get_ports rb_rsp_o*]
set_output_delay {*}$outside -min -45 [get_ports rb_rsp_o*]

# reset and straps
set_input_delay {*}$outside -max 373 [get_ports {rst_n half_i pipe_i*}]
set_input_delay {*}$outside -min -35 [get_ports {rst_n half_i pipe_i*}]

# scan
# Every chain ends on a lockup latch, so scan_out changes half a period after the edge and a scan_in
# fed by another partition holds for at least that long less the clock allowance.
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min -35 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 300 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min -340 [get_ports scan_out*]
