# Scan shift simulation of the final netlists through every chain

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= $(ROOT)/build
OUT       ?= $(BUILD)/scan_shift
JOBS      ?= 4

# The netlist of STAGE: the flow's own 6_final.v, or one written here from STAGE.odb (e.g. 4_cts).
STAGE     ?= 6_final

export FLOW_HOME
results   = $(BUILD)/$(1)/results/asap7/$(1)/base
netlist   = $(if $(filter 6_final,$(STAGE)),$(call results,$(1))/6_final.v,$(OUT)/$(1)_$(STAGE).v)
openroad  = timeout 10m openroad -exit -no_init -threads 1
models    = --model $(ROOT)/tb/models/fakeram_256x64.sv --model $(ROOT)/tb/models/fakeram7_256x32.sv
shift     = timeout 60m python3 $(ROOT)/scripts/scan_shift.py --jobs $(JOBS) $(models)
records   = $(OUT)/fdb_replica.chains $(OUT)/fdb_central.chains

.PHONY: all replica central top bad-replica bad-replica-order
all: replica central top

# chain records from the placed databases, right after stitching
define partition
$(OUT)/fdb_$(1).chains: $(call results,fdb_$(1))/3_place.odb $(ROOT)/flow/scan_chains.tcl
	mkdir -p $(OUT)
	cd $(ROOT) && FDB_DB=$$< FDB_SCAN_RECORD=$$@ $(openroad) flow/scan_chains.tcl

$(1): $(OUT)/fdb_$(1).chains $(call netlist,fdb_$(1))
	$(shift) --top fdb_$(1) --netlist $(call netlist,fdb_$(1)) --record $$< --build $(OUT)/$(1)_$(STAGE)
endef
$(foreach name,replica central,$(eval $(call partition,$(name))))

# The top's record takes the length and polarity of each partition chain from the partitions' records.
$(OUT)/fdb_top.chains: $(call results,fdb_top)/3_place.odb $(ROOT)/flow/scan_chains.tcl $(records)
	cd $(ROOT) && FDB_DB=$< FDB_SCAN_RECORD=$@ FDB_SCAN_BLOCKS="$(records)" $(openroad) flow/scan_chains.tcl

top: $(OUT)/fdb_top.chains $(foreach name,top replica central,$(call netlist,fdb_$(name)))
	$(shift) --top fdb_top $(foreach name,top replica central,--netlist $(call netlist,fdb_$(name))) \
	  --record $< $(addprefix --record ,$(records)) --build $(OUT)/top_$(STAGE)

define stage_netlist
$(OUT)/$(1)_$(STAGE).v: $(call results,$(1))/$(STAGE).odb
	mkdir -p $(OUT)
	printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' $$< $$@ > $(OUT)/$(1)_$(STAGE)_netlist.tcl
	$(openroad) $(OUT)/$(1)_$(STAGE)_netlist.tcl
endef
ifneq ($(STAGE),6_final)
$(foreach name,fdb_top fdb_replica fdb_central,$(eval $(call stage_netlist,$(name))))
endif

# Copies of the replica with one SI of chain 0 tied low, and with two neighbouring flops of chain 0
# swapped, which keeps the scan_out stream intact. Each target passes only when the simulation
# fails on chain 0 alone.
$(OUT)/fdb_replica_$(STAGE)_cut.v: $(call netlist,fdb_replica) $(OUT)/fdb_replica.chains
	python3 $(ROOT)/tests/scan_shift/cut_chain.py $^ $@ --chain 0

$(OUT)/fdb_replica_$(STAGE)_order.v: $(call netlist,fdb_replica) $(OUT)/fdb_replica.chains
	python3 $(ROOT)/tests/scan_shift/cut_chain.py $^ $@ --chain 0 --reorder

define must_fail
$(1): $(OUT)/fdb_replica_$(STAGE)_$(2).v
	$(shift) --top fdb_replica --netlist $$< --record $(OUT)/fdb_replica.chains \
	  --build $(OUT)/replica_$(STAGE)_$(2) > $(OUT)/replica_$(STAGE)_$(2).log; \
	status=$$$$?; cat $(OUT)/replica_$(STAGE)_$(2).log; \
	if [ $$$$status -eq 1 ] && grep -q '^MISMATCH.*chain 0' $(OUT)/replica_$(STAGE)_$(2).log \
	  && ! grep -q '^MISMATCH.*chain [1-9]' $(OUT)/replica_$(STAGE)_$(2).log; then \
	  echo "$(1): chain 0 fails, as it must"; \
	else \
	  echo "$(1): the broken chain was not caught (exit $$$$status)"; exit 1; \
	fi
endef
$(eval $(call must_fail,bad-replica,cut))
$(eval $(call must_fail,bad-replica-order,order))
