# fdb_replica: synthesis to placement

export DESIGN_NAME     = fdb_replica
export DESIGN_NICKNAME = fdb_replica
export PLATFORM        = asap7

FDB_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FDB_ROOT
export FDB_FLOW = $(FDB_ROOT)/flow
FDB_RTL_FILES ?= $(FDB_ROOT)/rtl/common/*.sv $(FDB_ROOT)/rtl/replica/*.sv

include $(FDB_ROOT)/flow/common/partition.mk

# floorplan
export CORE_HEIGHT_UM    = 128.5
export MACRO_STYLE       = band
export MACRO_CHANNEL_UM  = 6.0

# pins
export PINS_WEST          = key_i*
export PINS_EAST          = res_o*
# The south-edge pins take 140 um of the 151 um edge. At 80 um the top's detailed router had
# hundreds of markers left after twelve iterations where rep0 and rep1 face each other; at 140 um it
# had 269 after three, against 758 (runs/fdb_top_routed.rst).
export PINS_SOUTH_SPAN_UM = 140
