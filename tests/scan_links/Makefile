# Proof obligations of the top's functional-mode setup exception on the scan links (see
# check_scan_links.py), on the partitions' final netlists, and the two bad inputs that it must refuse.

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= $(ROOT)/build
OUT       ?= $(BUILD)/scan_links
LIBERTY   ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
NETLISTS  ?= $(BUILD)/fdb_replica/results/asap7/fdb_replica/base/6_final.v \
             $(BUILD)/fdb_central/results/asap7/fdb_central/base/6_final.v
check = timeout 10m python3 $(ROOT)/tests/scan_links/check_scan_links.py

.PHONY: all check bad-netlist bad-liberty
all: check bad-netlist bad-liberty

check:
	$(check) $(LIBERTY) $(NETLISTS)

# scan_in[0]'s first cell moved onto scan_in[1]: two chains meet, one port reaches nothing
bad-netlist:
	mkdir -p $(OUT)
	sed '0,/\.A(scan_in\[0\])/s//.A(scan_in[1])/' $(firstword $(NETLISTS)) > $(OUT)/cross_wired.v
	! $(check) $(LIBERTY) $(OUT)/cross_wired.v

# a scan flop whose next state follows SI while SE is 0
bad-liberty:
	mkdir -p $(OUT)
	sed 's/next_state : "(!D \* !SE) + (!D \* !SI) + (SE \* !SI)"/next_state : "(!D * !SE) + (!SI)"/' \
	  $(LIBERTY) > $(OUT)/bad_next_state.lib
	grep -q 'next_state : "(!D \* !SE) + (!SI)"' $(OUT)/bad_next_state.lib
	! $(check) $(OUT)/bad_next_state.lib $(NETLISTS)
