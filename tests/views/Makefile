# Bad views that the hand-off checks must refuse, and the hand-off SDCs' port timing against the
# flow's own SDCs, on the views and databases of the last make views

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD     ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

.PHONY: all bad-views port-timing
all: bad-views port-timing

bad-views:
	BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) bash $(ROOT)/tests/views/bad_views.sh

port-timing:
	BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) bash $(ROOT)/tests/views/port_timing.sh
