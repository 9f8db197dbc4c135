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
# The clock pin stands at the middle of the south edge, which faces the top's middle channel. There
# the top's H-tree arms to the west and east replicas are mirror images of each other. With the pin
# where the pin placer put it, 25 um from the west end, the west arm ran 132 um from its channel and
# the east one 30 um, and after routing the west taps came about 100 ps after the east ones at SS
# (make signoff at 00a18e2; the tree is balanced on estimated wires).
export PINS_SOUTH_CENTRE  = clk
