# fdb_top: four replicas and the central engine as hardened blocks, with the top's stations and ring node

FDB_TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FDB_ROOT := $(abspath $(FDB_TOP_DIR)/../..)
export FDB_ROOT
# the partitions' hooks that the top shares find their own files through it
export FDB_FLOW = $(FDB_ROOT)/flow

export DESIGN_NAME = fdb_top
export DESIGN_NICKNAME = fdb_top
export PLATFORM = asap7

# Partition views
PARTITION_VIEWS ?= $(FDB_ROOT)/build
REPLICA_DIR ?= $(PARTITION_VIEWS)/fdb_replica
CENTRAL_DIR ?= $(PARTITION_VIEWS)/fdb_central
export ADDITIONAL_LEFS = $(REPLICA_DIR)/fdb_replica.lef $(CENTRAL_DIR)/fdb_central.lef
export ADDITIONAL_LIBS = $(REPLICA_DIR)/fdb_replica_ss.lib $(CENTRAL_DIR)/fdb_central_ss.lib
export ADDITIONAL_GDS = $(REPLICA_DIR)/final.gds $(CENTRAL_DIR)/final.gds

# Synthesis at the slow corner; the partitions are black boxes by their Liberty
FDB_RTL_FILES ?= $(addprefix $(FDB_ROOT)/rtl/common/,fdb_pkg.sv fdb_sync.sv fdb_reset_sync.sv fdb_clock_gate.sv) \
                 $(FDB_ROOT)/rtl/top/*.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(wildcard $(FDB_RTL_FILES))
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SDC_FILE = $(FDB_TOP_DIR)/func.sdc
export FDB_TOP_SDC = $(FDB_TOP_DIR)/func.sdc

# Every stage reads the mode's own SDC again, derates included
export FDB_SDC_FILE = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FDB_ROOT)/flow/common/stage_setup.tcl

# Repair at both corners, with each partition's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REPLICA_DIR)/fdb_replica_ss.lib $(CENTRAL_DIR)/fdb_central_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REPLICA_DIR)/fdb_replica_ff.lib $(CENTRAL_DIR)/fdb_central_ff.lib

# Floorplan
# The die follows the partitions: four 12 um channels across, three up the replica columns.
CHANNEL_UM = 12
REPLICA_SIZE := $(shell awk '/^MACRO fdb_replica/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(REPLICA_DIR)/fdb_replica.lef 2>/dev/null)
CENTRAL_SIZE := $(shell awk '/^MACRO fdb_central/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(CENTRAL_DIR)/fdb_central.lef 2>/dev/null)
DIE_SIZE := $(shell echo $(REPLICA_SIZE) $(CENTRAL_SIZE) $(CHANNEL_UM) | awk '{w = 2 * $$1 + $$3 + 4 * $$5; h = 2 * $$2 + 3 * $$5; if ($$4 + 2 * $$5 > h) h = $$4 + 2 * $$5; printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, int(h / 0.27 + 0.999) * 0.27}')
export DIE_AREA = 0 0 $(DIE_SIZE)
# Rows stop two rows short of the die edge, so the edge rails keep their vias.
export CORE_AREA = 0.54 0.54 $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54}')
export FDB_CHANNEL_UM = $(CHANNEL_UM)
export IO_CONSTRAINTS = $(FDB_TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FDB_TOP_DIR)/macros.tcl
# Station fences are off by default: with them, repair put about 3,000 buffers on the stretched
# station nets and detailed placement failed (DPL-0036), see the top placement run records.
FDB_STATION_FENCES ?= 0
ifeq ($(FDB_STATION_FENCES),1)
export POST_MACRO_PLACE_TCL = $(FDB_TOP_DIR)/stations.tcl
endif
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FDB_TOP_DIR)/pdn.tcl

# Scan: flops swapped before the floorplan, chain 4 on clk and chain 5 on ring_clk
export PRE_FLOORPLAN_TCL = $(FDB_ROOT)/flow/common/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(FDB_ROOT)/flow/common/scan_stitch.tcl
export FDB_SCAN_CLOCKS = 4:clk 5:ring_clk

# Placement
# The pipeline stations' registers are held at planned places on their channel routes, and no cell
# goes under the grid's via stacks (flow/fdb_top/place_stations.tcl, which then stitches the chains).
FDB_STATION_PLACE ?= 1
ifeq ($(FDB_STATION_PLACE),1)
export PRE_GLOBAL_PLACE_TCL = $(FDB_TOP_DIR)/place_stations.tcl
endif
export PLACE_DENSITY = 0.55
export SKIP_REPORT_METRICS = 1
# With the station fences, the timing and routability inflation made global placement diverge
# (GPL-0307). The channels hold 4% of cells, so neither is needed.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
# Nets between the west and east halves go round the central strip: with FDB_CHANNEL_REPEATERS = 1
# each gets a buffer at both mouths of the channel that it is to take, then repair
# (flow/fdb_top/channel_repeaters.tcl, which ends with flow/common/place_repair.tcl). Without them
# the estimates hid the detours (setup -1,321 ps at global route in the third pass, -393 ps with
# them). With them global routing needs a layer adjustment of 0.05 (global_route.tcl): at 0.10 it
# overflowed six gcells of the west middle channel by a track each (runs/fdb_top_routed.rst).
FDB_CHANNEL_REPEATERS ?= 1
ifeq ($(FDB_CHANNEL_REPEATERS),1)
export POST_DETAIL_PLACE_TCL = $(FDB_TOP_DIR)/channel_repeaters.tcl
export FDB_GRT_ADJUSTMENT ?= 0.05
else
export POST_DETAIL_PLACE_TCL = $(FDB_ROOT)/flow/common/place_repair.tcl
export FDB_GRT_ADJUSTMENT ?= 0.10
endif
# Timing repair keeps those buffers: its buffer removal took 24 of 317 out in a trial, and the nets
# that it joined again went straight across the strip, where global routing overflowed (GRT-0116).
export SKIP_BUFFER_REMOVAL = 1
export FDB_CHANNEL_BUFFER = BUFx4_ASAP7_75t_L

# Clock tree: own H-tree to the partition taps, station trees below the taps
export PRE_CTS_TCL = $(FDB_TOP_DIR)/clock_tree.tcl
export FDB_HTREE_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export FDB_INSERTION_BUFFER = BUFx4_ASAP7_75t_L
# clock slew at the sinks, at SS on placement parasitics, against sign-off's 60 ps at TT
export FDB_CLOCK_SLEW_PS = 50
export FDB_REPLICA_INSERTION_FILE = $(REPLICA_DIR)/fdb_replica_insertion_ss.txt
export FDB_CENTRAL_INSERTION_FILE = $(CENTRAL_DIR)/fdb_central_insertion_ss.txt
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FDB_TOP_DIR)/post_cts.tcl
# Hold margin 25 ps: at 00a18e2 the routed top's station clocks came up to 45 ps from their estimate
# (extracted against placement parasitics, SS), and a scan link between two register bus stations
# missed hold by 21.6 ps at FF in shift with the 15 ps margin.
export HOLD_SLACK_MARGIN = 25
# Scan links whose two registers share one leaf clock net: the partitions' margin (post_cts.tcl)
export FDB_SAME_LEAF_HOLD_MARGIN = 15
# Repair aims 30% under the slew limit and 20% under the capacitance limit: at 00a18e2 the routed
# top had 76 pins over the 320 ps slew limit at SS, up to 538 ps on the scan enable tree, where
# repair on global routing parasitics had seen them within it.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# and no wire between two cells over 100 um (flow/fdb_top/repair_design.tcl, after the channel
# repeaters and on the first global route)
export FDB_MAX_WIRE_UM = 100
# The H-tree routes on M6 and M7 alone, with a non-default rule that keeps other nets 0.096 um
# from it there (one free track, flow/fdb_top/htree_route.tcl). The station trees and the ring
# clock's tree route on M4 to M7 (global_route.tcl): on M6 and M7 alone, the station trees that
# cross the central strip through the south channel had only M6 there, and global routing
# overflowed (GRT-0116, third pass, with the channel repeaters in that channel).
export FDB_HTREE_LAYERS = M6-M7
export FDB_HTREE_SPACING_UM = 0.096
export MIN_CLK_ROUTING_LAYER = M4

# Routing: M1 to M7 for signals, M8 and M9 for the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export DETAILED_ROUTE_END_ITERATION = 20
# Nets of the router's last markers are routed again in a round of their own
# (flow/fdb_top/route_eco_stage.tcl); with no marker left the stage does nothing. A round reruns the
# router over the whole top (50 minutes at a644a68), and the stage from the clock tree to the
# final layout runs under the flow's four-hour limit (flow/Makefile TIMEOUT).
export POST_DETAIL_ROUTE_TCL = $(FDB_TOP_DIR)/route_eco_stage.tcl
export FDB_ECO_ROUNDS ?= 1
# Before the fillers: the timing ECO by threshold-voltage swaps on the routed top, as in the
# partitions, then the placement keep-outs come out (flow/fdb_top/pre_fill.tcl).
export PRE_FILLCELL_TCL = $(FDB_TOP_DIR)/pre_fill.tcl
# The top's swaps aim 5 ps over zero setup: in make signoff at ae4f8f5 they left the half strap's
# path into the register bus master at 0 ps or better against the partitions' views, and flat
# timing, with the partitions' own netlists and parasitics, read -0.1 ps on it.
export FDB_VT_SETUP_TARGET = 5
export PRE_GLOBAL_ROUTE_TCL = $(FDB_TOP_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FDB_TOP_DIR)/global_route_post.tcl
# The reroute after repair at global route stopped with GRT-0232 on one pipe 2 key station net that
# must go round the central strip, so the top skips it, and repairs on a first global route of its
# own instead (global_route.tcl): the design, slew and setup only, to FDB_GRT_SETUP_MARGIN, and the
# flow's global route then routes the repaired design from the start. In the first pass this was
# switched off (the core reset net still came to -937 ps at SS, runs/fdb_top_routed.rst). On the
# a712444 placement with the tree's fixes, the final global route read -40.9 ps of setup without it
# (register bus response into the master, the half strap across the die) and -3.2 ps with it at a
# margin of 20 ps, after +20.2 ps on the first route; hold stayed at +11 to +15 ps.
export SKIP_INCREMENTAL_REPAIR = 1
export FDB_GRT_REPAIR = 1
export FDB_GRT_SETUP_MARGIN = 25

# Reports
export PRE_FINAL_REPORT_TCL = $(FDB_TOP_DIR)/layer_rc.tcl
