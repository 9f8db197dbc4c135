# ECOs on a frozen routed database (eco/README.rst); run from the project's root through the
# top-level Makefile: make eco ECO=NAME [LEVEL=LEVEL] [FROZEN_BUILD=FOLDER]

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

ifeq ($(ECO),)
$(error name the ECO: make eco ECO=NAME)
endif
ECO_DIR := $(ROOT)/eco/$(ECO)
include $(ECO_DIR)/eco.mk
LEVEL ?= $(ECO_LEVEL)
ifneq ($(LEVEL),$(ECO_LEVEL))
$(error eco/$(ECO) changes $(ECO_LEVEL), not $(LEVEL))
endif

# The frozen build is the build folder of make signoff at FROZEN_REV: the level's routed database
# and sign-off's parasitics of it.
FROZEN_BUILD   ?= $(ROOT)/build
FROZEN_RESULTS  = $(FROZEN_BUILD)/$(LEVEL)/results/asap7/$(LEVEL)/base
FROZEN_SIGNOFF  = $(FROZEN_BUILD)/signoff/$(LEVEL)

OUT     = $(ROOT)/build/eco/$(ECO)
SRC     = $(OUT)/src
RESULTS = $(OUT)/results/asap7/$(LEVEL)/eco
OBJECTS = $(OUT)/objects/asap7/$(LEVEL)/eco
PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))

orfs = timeout 2h $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(SRC)/flow/$(LEVEL)/config.mk WORK_HOME=$(OUT) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) $(1)

.PHONY: all src layout signoff
all:
	$(MAKE) -j1 --no-print-directory -f $(firstword $(MAKEFILE_LIST)) src layout signoff

# frozen sources and the ECO's patches
src:
	rm -rf $(SRC)
	mkdir -p $(SRC)
	git -C $(ROOT) archive $(FROZEN_REV) | tar -x -C $(SRC)
	for patch in $(PATCHES); do patch -d $(SRC) -p1 --forward --batch < $$patch || exit 1; done
	python3 $(ROOT)/eco/design_json.py $(SRC)/designs/$(LEVEL).json build/eco/$(ECO)/src > $(OUT)/design.json

# ECO script on a copy of the frozen database, then the flow's final report and GDS
layout:
	rm -rf $(OUT)/results $(OUT)/objects $(OUT)/logs $(OUT)/reports
	mkdir -p $(RESULTS) $(OUT)/reports/asap7/$(LEVEL)/eco
	cp $(FROZEN_RESULTS)/6_final.odb $(OUT)/frozen.odb
	cp $(FROZEN_RESULTS)/6_final.sdc $(OUT)/frozen.sdc
	cp $(FROZEN_RESULTS)/1_2_yosys.v $(OUT)/synth.v
	for corner in SS FF; do cp $(FROZEN_SIGNOFF)/parasitics/$$corner.spef $(OUT)/frozen_$$corner.spef; done
	$(call orfs,vars)
	cd $(ROOT) && FLOW_HOME=$(FLOW_HOME) FDB_VARS=$(OBJECTS)/vars.tcl FDB_ECO_OUT=$(OUT) FDB_ECO_DB=$(RESULTS)/6_1_fill.odb \
	  timeout 2h openroad -exit -no_init -threads $(NUM_CORES) $(ECO_DIR)/eco.tcl > $(OUT)/eco.log 2>&1 \
	  || { grep -v '^\[WARNING STA-11' $(OUT)/eco.log | tail -30; exit 1; }
	grep '^eco:' $(OUT)/eco.log
	cp $(OUT)/frozen.sdc $(RESULTS)/6_1_fill.sdc
	$(call orfs,do-6_report do-gds)

# The run's folder is emptied by the command itself.
signoff:
	cd $(ROOT) && timeout 4h signoff run eco/$(ECO)/signoff.toml -j $(NUM_CORES) --out build/eco/$(ECO)/signoff
