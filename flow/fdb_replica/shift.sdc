# fdb_replica, scan shift mode (times in ps, loads in fF)

# shift clock, 100 MHz on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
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
# scan_en has no case analysis: it is a data input against the shift clock, so that its setup and
# hold at every scan flop's SE pin are timed (its budget below).
# test_mode opens every clock gate in shift, but it is left free here: OpenSTA passes no clock edge
# through an ICG whose SE is held at 1, which would leave the registers behind the gates untimed.

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 40.0 [get_ports {res_o* rb_rsp_o*}]
set_load 45.0 [get_ports lrn_o*]
set_load 90.0 [get_ports scan_out*]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains and the gate enable
# scan_out leaves the lockup latch on the falling edge, 5 ns into the period.
set_input_delay {*}$outside -max 6500 [get_ports scan_in*]
set_input_delay {*}$outside -min 300 [get_ports scan_in*]
set_output_delay {*}$outside -max 4500 [get_ports scan_out*]
set_output_delay {*}$outside -min -340 [get_ports scan_out*]
set_input_delay {*}$outside -max 400 [get_ports test_mode]
set_input_delay {*}$outside -min -35 [get_ports test_mode]
# scan_en changes from 1 to 4 ns after a rising shift clock edge at the top's ports (integration
# notes, Scan). Here it may come up to 600 ps later than that, for the top's buffer tree, and as
# early as the functional budget's -35 ps, which the flow repairs hold to.
set_input_delay {*}$outside -max 4600 [get_ports scan_en]
set_input_delay {*}$outside -min -35 [get_ports scan_en]

# functional ports, which still reach flops through their D pins and the SRAMs
set_input_delay {*}$outside -max 373 [get_ports {key_i* rb_req_i* rst_n half_i pipe_i*}]
set_input_delay {*}$outside -min -35 [get_ports {key_i* rb_req_i* rst_n half_i pipe_i*}]
set_input_delay {*}$outside -max 363 [get_ports upd_i*]
set_input_delay {*}$outside -min -35 [get_ports upd_i*]
set_input_delay {*}$outside -max 343 [get_ports lrn_credit_i]
set_input_delay {*}$outside -min 15 [get_ports lrn_credit_i]
set_output_delay {*}$outside -max 476 [get_ports {res_o* rb_rsp_o*}]
set_output_delay {*}$outside -min -45 [get_ports {res_o* rb_rsp_o*}]
set_output_delay {*}$outside -max 541 [get_ports lrn_o*]
set_output_delay {*}$outside -min -60 [get_ports lrn_o*]
