# Each target plants one fault, and succeeds only when the target check reports it

ROOT     := $(abspath ../..)
OUT      := $(ROOT)/build/targets
RESULTS  := $(ROOT)/build/fdb_replica/results/asap7/fdb_replica/base
ODB      ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_place.odb)
OPENROAD := timeout 10m openroad -no_init -exit -threads 1
CHECK    := $(ROOT)/scripts/check_targets.tcl
IR_SUM   := timeout 2m python3 $(ROOT)/scripts/ir_sum.py

.PHONY: all hold slvt ir missing
all: hold slvt ir missing

$(OUT):
	mkdir -p $@

# extra hold buffers: the clean database passes, the copy fails
hold: | $(OUT)
	-ODB=$(ODB) $(OPENROAD) $(CHECK) > $(OUT)/clean.log
	ODB=$(ODB) FAULT=hold OUT=$(OUT)/hold.odb $(OPENROAD) plant.tcl > $(OUT)/plant_hold.log
	! ODB=$(OUT)/hold.odb $(OPENROAD) $(CHECK) > $(OUT)/hold.log
	grep -q "hold_buffers .*, PASS" $(OUT)/clean.log
	grep "hold_buffers .*, FAIL" $(OUT)/hold.log

# cells swapped to SLVT
slvt: | $(OUT)
	-ODB=$(ODB) $(OPENROAD) $(CHECK) > $(OUT)/clean.log
	ODB=$(ODB) FAULT=slvt OUT=$(OUT)/slvt.odb $(OPENROAD) plant.tcl > $(OUT)/plant_slvt.log
	! ODB=$(OUT)/slvt.odb $(OPENROAD) $(CHECK) > $(OUT)/slvt.log
	grep -q "slvt_cells .*, PASS" $(OUT)/clean.log
	grep "slvt_cells .*, FAIL" $(OUT)/slvt.log

# a replica drop of 1.5% against its 1% share
ir: | $(OUT)
	timeout 1m python3 ir_case.py $(OUT)/ir_good
	timeout 1m python3 ir_case.py $(OUT)/ir_bad --replica 1.5
	$(IR_SUM) $(OUT)/ir_good/top u_rep0,u_rep1,u_rep2,u_rep3=$(OUT)/ir_good/replica u_central=$(OUT)/ir_good/central \
	  > $(OUT)/ir_good.log
	! $(IR_SUM) $(OUT)/ir_bad/top u_rep0,u_rep1,u_rep2,u_rep3=$(OUT)/ir_bad/replica u_central=$(OUT)/ir_bad/central \
	  > $(OUT)/ir_bad.log
	grep "ir_partition fdb_replica .*, FAIL" $(OUT)/ir_bad.log
	# the top's drop from scripts/ir_top.tcl's logs: 1.2% passes, 2.5% fails, no log cannot run
	mkdir -p $(OUT)/standin_good $(OUT)/standin_bad
	for rail in VDD VSS; do \
	  printf 'worst_drop_pct = 1.2\nworst_at = wire1\nverdict = PASS\n' > $(OUT)/standin_good/$$rail.log; \
	  printf 'worst_drop_pct = 2.5\nworst_at = wire1\nverdict = FAIL\n' > $(OUT)/standin_bad/$$rail.log; \
	done
	$(IR_SUM) $(OUT)/ir_good/top u_rep0,u_rep1,u_rep2,u_rep3=$(OUT)/ir_good/replica u_central=$(OUT)/ir_good/central \
	  --top-standin $(OUT)/standin_good > $(OUT)/standin_good.log
	grep "ir_top_standin 1.200 %, limit 2 %, PASS" $(OUT)/standin_good.log
	! $(IR_SUM) $(OUT)/ir_good/top u_rep0,u_rep1,u_rep2,u_rep3=$(OUT)/ir_good/replica u_central=$(OUT)/ir_good/central \
	  --top-standin $(OUT)/standin_bad > $(OUT)/standin_bad.log
	grep "ir_top_standin 2.500 %, limit 2 %, FAIL" $(OUT)/standin_bad.log
	! $(IR_SUM) $(OUT)/ir_good/top u_rep0,u_rep1,u_rep2,u_rep3=$(OUT)/ir_good/replica u_central=$(OUT)/ir_good/central \
	  --top-standin $(OUT)/none > $(OUT)/standin_missing.log
	grep "^FAIL: .*VDD.log" $(OUT)/standin_missing.log

# inputs that are not there
missing: | $(OUT)
	! ODB=$(OUT)/none.odb $(OPENROAD) $(CHECK) > $(OUT)/missing_odb.log 2>&1
	! $(IR_SUM) $(OUT)/none u_rep0=$(OUT)/none > $(OUT)/missing_ir.log
	cat $(OUT)/missing_odb.log $(OUT)/missing_ir.log | grep FAIL
