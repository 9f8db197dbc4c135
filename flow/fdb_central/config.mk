# fdb_central: synthesis to placement

export DESIGN_NAME     = fdb_central
export DESIGN_NICKNAME = fdb_central
export PLATFORM        = asap7

FDB_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FDB_ROOT
export FDB_FLOW = $(FDB_ROOT)/flow
FDB_RTL_FILES ?= $(FDB_ROOT)/rtl/common/*.sv $(FDB_ROOT)/rtl/central/*.sv

include $(FDB_ROOT)/flow/common/partition.mk

# floorplan
export CORE_HEIGHT_UM    = 268
export MACRO_STYLE       = spine
export MACRO_CHANNEL_UM  = 0
# Stacked SRAMs stand two rows apart: abutted, the lowest rdata pin of each met the macro below
# (seven M4 spacing violations in the first routed pass). The rows in the gap are cut.
export MACRO_STACK_GAP_UM = 0.54

# pins
export PINS_WEST          = lrn0_i* lrn1_i* upd_west_o* lrn_credit_o[0] lrn_credit_o[1]
export PINS_WEST_SPAN_UM  = 50
export PINS_EAST          = lrn2_i* lrn3_i* upd_east_o* lrn_credit_o[2] lrn_credit_o[3]
export PINS_EAST_SPAN_UM  = 50
export PINS_SOUTH_SPAN_UM = 40
