# Bad views that the hand-off checks must refuse, on the views of the last make views

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD     ?= $(ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

.PHONY: all
all:
	BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) PYTHON=$(PYTHON) bash $(ROOT)/tests/views/bad_views.sh
