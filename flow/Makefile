# Partition flow through placement, and the checks that CI runs on it

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= $(ROOT)/build
NUM_CORES ?= 4
# A stage's limit: the top's from the clock tree to the final layout ran past three hours in make
# signoff at 7daeb84 (a detailed route of 2 h 27 min and a route ECO round).
TIMEOUT   ?= 4h

# The platform sets DONT_USE_CELLS itself, so it is given here. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# From the clock tree on, hold repair may use the HB delay cells, which the platform's *xp*
# pattern bars. Scan links and the port budgets' -60 ps need about 4,000 hold fixes a replica.
CELL_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
SMALL_CELLS := $(shell awk '$$1 == "MACRO" && $$2 ~ /x1?p[0-9]/ && $$2 !~ /^HB/ {sub(/_L$$/, "*", $$2); print $$2}' $(CELL_LEF))
DONT_USE_LATE = $(SMALL_CELLS) SDF* ICG* DFFHQx4_ASAP7*

# The flow's own make runs serially (-j1): under a parallel parent, finish from an empty folder
# asked for 2_1_floorplan.sdc before the floorplan step that writes it ("No rule to make target").
orfs = timeout $(TIMEOUT) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(if $(3),$(DONT_USE_LATE),$(DONT_USE))' \
	$(if $(FDB_RTL_FILES),FDB_RTL_FILES='$(FDB_RTL_FILES)') $(2)

results = $(BUILD)/$(1)/results/asap7/$(1)/base
objects = $(BUILD)/$(1)/objects/asap7/$(1)/base
openroad = FLOW_HOME=$(FLOW_HOME) timeout 20m openroad -exit -no_init -threads $(NUM_CORES)
check_placed = cd $(ROOT) && FDB_VARS=$(call objects,$(1))/vars.tcl FDB_DB=$(call results,$(1))/3_3_place_gp.odb \
	FDB_SDC=flow/$(1)/$(2).sdc $(3) $(openroad) flow/check_placed.tcl

.PHONY: all
all: top-bumps

%-synth:
	$(call orfs,fdb_$*,synth)

%-floorplan:
	$(call orfs,fdb_$*,floorplan)

%-gp:
	$(call orfs,fdb_$*,3_3_place_gp)

%-place:
	$(call orfs,fdb_$*,place)

%-cts:
	$(call orfs,fdb_$*,cts,late)

%-grt:
	$(call orfs,fdb_$*,grt,late)

%-route:
	$(call orfs,fdb_$*,route,late)

%-final:
	$(call orfs,fdb_$*,finish,late)

# CI: through global placement, then both checks in each mode
%-check:
	$(call orfs,fdb_$*,3_3_place_gp vars)
	$(call check_placed,fdb_$*,func,FDB_TEST_PINS_HELD=1)
	$(call check_placed,fdb_$*,shift)
	cd $(ROOT) && FDB_VARS=$(call objects,fdb_$*)/vars.tcl FDB_FLOORPLAN=$(call results,fdb_$*)/2_floorplan.odb \
	  FDB_DB=$(call results,fdb_$*)/3_3_place_gp.odb $(openroad) flow/check_floorplan.tcl

# Partition abstracts from the routed database and its parasitics, one openroad session for each
# corner. The slow Liberty stands for all three views in make's eyes, since one recipe writes them.
abstract = cd $(ROOT) && FDB_VARS=$(call objects,$(1))/vars.tcl FDB_DB=$(call results,$(1))/6_final.odb \
	FDB_SPEF=$(call results,$(1))/6_final.spef FDB_SDC=flow/$(1)/func.sdc FDB_CORNER=$(2) FDB_LIBS='$(3)' \
	FDB_OUT=$(BUILD)/$(1) $(openroad) flow/common/abstract.tcl > $(BUILD)/$(1)/abstract_$(2).log

define abstract_views
$(BUILD)/fdb_$(1)/fdb_$(1)_ss.lib: $(call results,fdb_$(1))/6_final.odb $(ROOT)/flow/common/abstract.tcl
	$$(call orfs,fdb_$(1),vars)
	$$(call abstract,fdb_$(1),ss,SLOW_LIB_FILES)
	$$(call abstract,fdb_$(1),ff,FAST_LIB_FILES)
	$$(call abstract,fdb_$(1),tt,TC_NLDM_LIB_FILES ADDITIONAL_LIBS)
endef
$(foreach partition,replica central,$(eval $(call abstract_views,$(partition))))

# Keeps make from deleting the stage names that it chains through.
.SECONDARY:

%-abstract: %-final
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BUILD)/fdb_$*/fdb_$*_ss.lib

# Hand-off views of a partition: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC. The
# top merges the GDS copy next to the abstracts.
VIEWS = $(BUILD)/views

%-views: %-abstract
	rm -rf $(VIEWS)/fdb_$*
	mkdir -p $(VIEWS)/fdb_$*
	cp $(call results,fdb_$*)/6_final.gds $(BUILD)/fdb_$*/final.gds
	cp $(call results,fdb_$*)/6_final.gds $(VIEWS)/fdb_$*/fdb_$*.gds
	cp $(call results,fdb_$*)/6_final.v $(VIEWS)/fdb_$*/fdb_$*.v
	cp $(BUILD)/fdb_$*/fdb_$*.lef $(VIEWS)/fdb_$*/
	$(call views_partition,fdb_$*)

# The top reads the partitions through their abstracts.
top-place: replica-views central-views
	$(call orfs,fdb_top,place)

top-final: top-place
	$(call orfs,fdb_top,finish,late)

top-views: top-final
	rm -rf $(VIEWS)/fdb_top
	mkdir -p $(VIEWS)/fdb_top
	cp $(call results,fdb_top)/6_final.gds $(VIEWS)/fdb_top/fdb_top.gds
	cp $(call results,fdb_top)/6_final.v $(VIEWS)/fdb_top/fdb_top.v
	$(call views_top)

# Route ECO again on the routed top, outside the flow's own ECO stage: reroutes the nets of the
# detailed router's last markers and writes 5_2_route_eco.odb beside the routed database.
top-route-eco:
	cd $(ROOT) && FDB_DB=$(call results,fdb_top)/5_2_route.odb \
	  FDB_REPORT=$(BUILD)/fdb_top/reports/asap7/fdb_top/base/5_route_drc.rpt \
	  FDB_ECO_REPORT=$(BUILD)/fdb_top/reports/asap7/fdb_top/base/5_route_eco_drc.rpt FDB_ECO_ROUNDS=2 \
	  FDB_ECO_DB=$(call results,fdb_top)/5_2_route_eco.odb FLOW_HOME=$(FLOW_HOME) \
	  timeout 3h openroad -exit -no_init -threads $(NUM_CORES) flow/fdb_top/route_eco_run.tcl \
	  > $(BUILD)/fdb_top/route_eco.log

# Bump feed points for the top's IR analysis, from its power grid
top-bumps: top-place
	cd $(ROOT) && FDB_DB=$(call results,fdb_top)/2_floorplan.odb FDB_POWER_SOURCES=flow/fdb_top/power_sources.toml \
	  $(openroad) flow/fdb_top/bumps.tcl

# Placement picture for the run records
%-picture:
	cd $(ROOT) && FDB_DB=$(call results,fdb_$*)/3_place.odb FDB_BOXES=$(BUILD)/fdb_$*/placed_boxes.txt \
	  $(openroad) flow/picture.tcl
	cd $(ROOT) && timeout 5m klayout -zz -r flow/picture.py -rd boxes=$(BUILD)/fdb_$*/placed_boxes.txt \
	  -rd out=runs/fdb_$*_place.png -rd width=1000

%-early:
	cd $(ROOT) && timeout 30m signoff run signoff/fdb_$*.toml -j $(NUM_CORES) \
	  --early $(call results,fdb_$*)/3_place.odb --out build/signoff-early/fdb_$*

# CI's early sign-off: the replica on its global placement, the central engine and the top on their
# synthesized netlists. The top is synthesized against port-only modules of the partitions, since CI
# builds no partition views.
PLATFORM_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_EARLY = $(BUILD)/fdb_top_early
STUB_LIBS = $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PLATFORM_LIBS)/fakeram_256x64.lib \
	$(PLATFORM_LIBS)/fakeram7_256x32.lib

$(TOP_EARLY)/partition_stubs.v: $(wildcard $(ROOT)/rtl/*/*.sv) $(ROOT)/flow/fdb_top/partition_stubs.py
	mkdir -p $(TOP_EARLY)
	cd $(ROOT) && for partition in replica central; do \
	  timeout 10m yosys -q -p "read_liberty -lib $(STUB_LIBS); read_slang --top fdb_$$partition rtl/common/*.sv \
	    rtl/$$partition/*.sv; write_json $(TOP_EARLY)/fdb_$$partition.json" || exit 1; done
	python3 $(ROOT)/flow/fdb_top/partition_stubs.py $@ $(TOP_EARLY)/fdb_replica.json $(TOP_EARLY)/fdb_central.json

top-early-synth: $(TOP_EARLY)/partition_stubs.v
	timeout 30m $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(ROOT)/flow/fdb_top/config.mk WORK_HOME=$(TOP_EARLY) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(DONT_USE)' ADDITIONAL_LIBS=$(PLATFORM_LIBS)/fakeram_256x64.lib ADDITIONAL_LEFS= \
	  SLOW_LIB_FILES= FAST_LIB_FILES= SYNTH_BLACKBOXES='fdb_replica fdb_central' \
	  FDB_RTL_FILES='$(addprefix $(ROOT)/rtl/common/,fdb_pkg.sv fdb_sync.sv fdb_reset_sync.sv fdb_clock_gate.sv) \
	    $(ROOT)/rtl/top/*.sv $(TOP_EARLY)/partition_stubs.v' \
	  $(TOP_EARLY)/results/asap7/fdb_top/base/1_2_yosys.v

ci-early-replica:
	cd $(ROOT) && timeout 30m signoff run signoff/fdb_replica.toml -j $(NUM_CORES) \
	  --early $(call results,fdb_replica)/3_3_place_gp.odb --out build/signoff-early/fdb_replica

ci-early-central: central-synth
	cd $(ROOT) && timeout 30m signoff run signoff/fdb_central.toml -j $(NUM_CORES) \
	  --early $(call results,fdb_central)/1_2_yosys.v --out build/signoff-early/fdb_central

ci-early-top: top-early-synth
	cd $(ROOT) && timeout 30m signoff run signoff/fdb_top.toml -j $(NUM_CORES) \
	  --early $(TOP_EARLY)/results/asap7/fdb_top/base/1_2_yosys.v --out build/signoff-early/fdb_top

.PHONY: clean-replica clean-central
clean-%:
	rm -rf $(BUILD)/fdb_$*

# Hand-off views: standalone SDC, budgets, SPEF per corner, the H-tree script, and their checks
# (flow/views). Each mode's SDC is resolved on the routed database at SS and at FF, one session a
# corner as sign-off reads it, and in the same form (FDB_TEST_PINS_HELD in functional mode).
PYTHON ?= python3
VIEWS_RUN = checkout $(shell git -C $(ROOT) describe --always --dirty 2>/dev/null)
VIEWS_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

views_sdc = cd $(ROOT) && for corner in ss ff; do $(3) FDB_VARS=$(call objects,$(1))/vars.tcl \
	  FDB_DB=$(call results,$(1))/6_final.odb FDB_SPEF=$(call results,$(1))/6_final.spef FDB_SDC=flow/$(1)/$(2).sdc \
	  FDB_CORNER=$$corner FDB_OUT=$(VIEWS)/$(1) FDB_RUN='$(VIEWS_RUN)' $(openroad) flow/views/sdc.tcl \
	  > $(BUILD)/$(1)/views_$(2)_$$corner.log || exit 1; done

# ASAP7 has one extraction rule set, so sign-off's SS, TT and FF parasitics are one extraction.
views_spef = for corner in ss tt ff; do cp $(call results,$(1))/6_final.spef $(VIEWS)/$(1)/$(1)_$$corner.spef; done

define views_check
cd $(ROOT) && $(PYTHON) flow/views/check_views.py $(VIEWS_LAYERS) $(VIEWS)/$(1) $(1) $(2) \
	  > $(BUILD)/$(1)/views_check.log || { cat $(BUILD)/$(1)/views_check.log; exit 1; }
	tail -1 $(BUILD)/$(1)/views_check.log
	cd $(ROOT) && FDB_VARS=$(call objects,$(1))/vars.tcl FDB_FOLDER=$(VIEWS)/$(1) FDB_LEVEL=$(1) FDB_PARTITIONS='$(2)' \
	  $(openroad) flow/views/read_netlist.tcl > $(BUILD)/$(1)/views_netlist.log \
	  || { grep -v '^\[WARNING STA-1' $(BUILD)/$(1)/views_netlist.log | tail -20; exit 1; }
	tail -1 $(BUILD)/$(1)/views_netlist.log
endef

define views_partition
for corner in ss tt ff; do cp $(BUILD)/$(1)/$(1)_$$corner.lib $(VIEWS)/$(1)/; done
	$(call views_spef,$(1))
	$(call views_sdc,$(1),func,FDB_TEST_PINS_HELD=1 FDB_BUDGETS=1)
	$(call views_sdc,$(1),shift)
	$(call views_check,$(1))
endef

define views_top
$(call orfs,fdb_top,vars)
	$(call views_spef,fdb_top)
	$(call views_sdc,fdb_top,func,FDB_TEST_PINS_HELD=1)
	$(call views_sdc,fdb_top,shift)
	cp $(ROOT)/flow/fdb_top/clock_tree.tcl $(VIEWS)/fdb_top/fdb_top_clock_tree.tcl
	$(call views_check,fdb_top,fdb_replica fdb_central)
endef
