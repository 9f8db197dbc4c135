# Partition flow through placement, and the checks that CI runs on it

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= $(ROOT)/build
NUM_CORES ?= 4
TIMEOUT   ?= 3h

# The platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

orfs = timeout $(TIMEOUT) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
	$(if $(FDB_RTL_FILES),FDB_RTL_FILES='$(FDB_RTL_FILES)') $(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
objects = $(BUILD)/$(1)/objects/asap7/$(1)/base
openroad = FLOW_HOME=$(FLOW_HOME) timeout 20m openroad -exit -no_init -threads $(NUM_CORES)
check_placed = cd $(ROOT) && FDB_VARS=$(call objects,$(1))/vars.tcl FDB_DB=$(call results,$(1))/3_3_place_gp.odb \
	FDB_SDC=flow/$(1)/$(2).sdc $(3) $(openroad) flow/check_placed.tcl

.PHONY: all
all: replica-place central-place

%-synth:
	$(call orfs,fdb_$*,synth)

%-floorplan:
	$(call orfs,fdb_$*,floorplan)

%-gp:
	$(call orfs,fdb_$*,3_3_place_gp)

%-place:
	$(call orfs,fdb_$*,place)

# CI: through global placement, then both checks in each mode
%-check:
	$(call orfs,fdb_$*,3_3_place_gp vars)
	$(call check_placed,fdb_$*,func,FDB_TEST_PINS_HELD=1)
	$(call check_placed,fdb_$*,shift)
	cd $(ROOT) && FDB_VARS=$(call objects,fdb_$*)/vars.tcl FDB_FLOORPLAN=$(call results,fdb_$*)/2_floorplan.odb \
	  FDB_DB=$(call results,fdb_$*)/3_3_place_gp.odb $(openroad) flow/check_floorplan.tcl

%-early:
	cd $(ROOT) && timeout 30m signoff run signoff/fdb_$*.toml -j $(NUM_CORES) \
	  --early $(call results,fdb_$*)/3_place.odb --out build/signoff-early/fdb_$*

.PHONY: clean-replica clean-central
clean-%:
	rm -rf $(BUILD)/fdb_$*
