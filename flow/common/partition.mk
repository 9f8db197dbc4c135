# Settings shared by the partitions, by stage of the flow

# design
export VERILOG_FILES      = $(sort $(wildcard $(FDB_RTL_FILES)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FDB_FLOW)/$(DESIGN_NAME)/func.sdc
export FDB_SDC_FILE       = $(SDC_FILE)
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# every stage reads the mode's SDC again, derates included
export LAYER_PARASITICS_FILE = $(FDB_FLOW)/common/stage_setup.tcl

# synthesis: slow corner, LVT first for flops and clock buffers, no adder map
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE        :=
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 800

# timing: repair at both corners, SRAM views in each
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export CORE_UTILIZATION     = 52
export CORE_MARGIN          = 1
export PRE_FLOORPLAN_TCL    = $(FDB_FLOW)/common/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(FDB_FLOW)/common/clock_gates.tcl
export MACRO_PLACEMENT_TCL  = $(FDB_FLOW)/common/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(FDB_FLOW)/common/keepouts.tcl
export KEEPOUT_UM           = 4
export TAPCELL_TCL          = $(FDB_FLOW)/common/tapcell.tcl
export PDN_TCL              = $(FDB_FLOW)/common/pdn.tcl
export MAX_ROUTING_LAYER    = M6

# placement
export IO_PLACER_H           = M6
export IO_PLACER_V           = M5
export PLACE_PINS_ARGS       = -min_distance 2 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL  = $(FDB_FLOW)/common/pins.tcl
export PRE_GLOBAL_PLACE_TCL  = $(FDB_FLOW)/common/place_pre.tcl
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FDB_FLOW)/common/port_buffers.tcl
# Ports are buffered by flow/common/port_buffers.tcl, with these cells.
export DONT_BUFFER_PORTS     = 1
export FDB_INPUT_BUFFER      = BUFx2_ASAP7_75t_R
export FDB_OUTPUT_BUFFER     = BUFx4_ASAP7_75t_R
export POST_RESIZE_TCL       = $(FDB_FLOW)/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FDB_FLOW)/common/place_repair.tcl

# clock tree: SRAM clock pins detached, one insertion target, repair after the tree
export PRE_CTS_TCL            = $(FDB_FLOW)/common/cts_pre.tcl
export POST_CTS_TCL           = $(FDB_FLOW)/common/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export FDB_INSERTION_BUFFER   = BUFx4_ASAP7_75t_L
export FDB_LOCKUP_LATCH       = DLLx1_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 15
# Repair ends 10 ps inside the period. At a712444 the replica's last repair (global route, on
# estimated wires) ended at +0.1 ps, and sign-off on the extracted layout read -6.1 ps on two update
# inputs and -1.2 ps on a learn output. The margin also bounds hold repair, which may not take setup
# below it: the update input that failed had three hold cells where two met hold.
export SETUP_SLACK_MARGIN     = 10
# Repair keeps slews 10% inside the limit: the engine's first routed pass had 11 pins at 0.3226 ns
# against 0.32 ns at FF after extraction.
export SLEW_MARGIN = 10
# and splits nets of more than 40 loads (flow/common/stage_setup.tcl)
export FDB_MAX_FANOUT = 40

# routing: M2 to M6
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL  = $(FDB_FLOW)/common/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FDB_FLOW)/common/global_route_post.tcl
export SKIP_REPORT_METRICS    = 1

# Detailed routing: the central engine's last seven violations stayed from the 5th to the 49th
# iteration at three minutes each, so the router stops at the 20th.
export DETAILED_ROUTE_END_ITERATION = 20

# Timing ECO on the routed layout, before fill: setup misses left after extraction get a faster
# threshold-voltage flavour of a cell on their path, which keeps the wires (runs/fdb_timing_eco_vt.rst).
export PRE_FILLCELL_TCL = $(FDB_FLOW)/common/timing_eco.tcl
