# Flat timing and clock reports of fdb_top across both levels, and the top's own IR drop
# (make -f scripts/timing.mk TARGET)

TIMING_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
FDB_ROOT ?= $(abspath $(dir $(TIMING_MK))..)
FLAT_DIR ?= $(FDB_ROOT)/build/flat
STA ?= sta
FLAT_THREADS ?= 2
FLAT_TIMEOUT ?= 30m
FLAT_SESSIONS = func_ss func_ff shift_ss shift_ff
flat_sta = timeout $(FLAT_TIMEOUT) $(STA) -no_init -no_splash -exit -threads $(FLAT_THREADS)

.PHONY: flat-timing clock-report flat-timing-fails clock-report-fails ir-top ir-top-fails ir-sinks ir-sinks-fails \
	scan-enable scan-enable-fails htree-layers htree-layers-fails

# Flat timing
# One sta session per mode and corner, four at a time. The script itself exits 0 on slack misses,
# so the target reads each session's verdict and fails unless all four say PASS.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -f $(TIMING_MK) -k -j4 $(FLAT_SESSIONS:%=flat-session-%); status=$$?; \
	for session in $(FLAT_SESSIONS); do \
	  awk -v session=$$session -F' = ' '{value[$$1] = $$2} END {printf "%-9s %-6s setup %s ps (%s), hold %s ps (%s), crossing setup %s ps (%s), hold %s ps (%s)\n", \
	    session, value["verdict"] ? value["verdict"] : "ERROR", value["setup_worst_slack_ps"], value["setup_violating_endpoints"], \
	    value["hold_worst_slack_ps"], value["hold_violating_endpoints"], value["setup_crossing_worst_slack_ps"], \
	    value["setup_crossing_violating_endpoints"], value["hold_crossing_worst_slack_ps"], value["hold_crossing_violating_endpoints"]}' \
	    $(FLAT_DIR)/$$session/summary.txt 2>/dev/null || echo "$$session ERROR, see $(FLAT_DIR)/$$session.log"; \
	done | tee $(FLAT_DIR)/summary.txt; \
	for session in $(FLAT_SESSIONS); do grep -qs '^verdict = PASS' $(FLAT_DIR)/$$session/summary.txt || status=1; done; \
	exit $$status

flat-session-%:
	@mkdir -p $(FLAT_DIR)/$*
	@rm -f $(FLAT_DIR)/$*/summary.txt
	FDB_FLAT_MODE=$(word 1,$(subst _, ,$*)) FDB_FLAT_CORNER=$(word 2,$(subst _, ,$*)) FDB_FLAT_OUT=$(FLAT_DIR)/$* \
	  $(flat_sta) $(FDB_ROOT)/scripts/flat_timing.tcl >$(FLAT_DIR)/$*.log 2>&1

# Clock arrival, insertion and skew, SS and FF in sessions of their own
clock-report:
	@mkdir -p $(FLAT_DIR)
	@$(MAKE) --no-print-directory -f $(TIMING_MK) -k -j2 clock-session-ss clock-session-ff; status=$$?; \
	for corner in ss ff; do \
	  echo "clock $$corner: $$(grep -h '^verdict\|^failed' $(FLAT_DIR)/clock_$$corner/summary.txt 2>/dev/null | tr '\n' ' ')"; \
	done; exit $$status

clock-session-%:
	@mkdir -p $(FLAT_DIR)/clock_$*
	@rm -f $(FLAT_DIR)/clock_$*/summary.txt
	FDB_FLAT_CORNER=$* FDB_CLOCK_OUT=$(FLAT_DIR)/clock_$* \
	  $(flat_sta) $(FDB_ROOT)/scripts/clock_report.tcl >$(FLAT_DIR)/clock_$*.log 2>&1

# Failing cases
# Each target succeeds only if the script refuses its input: a SPEF that is not there, the
# central engine's SPEF read into the replicas, a netlist set that leaves a partition as a black
# box, one H-tree tap delayed, and a target tightened to 1 ps.
FAIL_DIR = $(FLAT_DIR)/fails
TOP_SPEF = $(or $(FDB_TOP_SPEF),$(FDB_ROOT)/build/fdb_top/results/asap7/fdb_top/base/6_final.spef)
REPLICA_NETLIST = $(or $(FDB_REPLICA_NETLIST),$(FDB_ROOT)/build/fdb_replica/results/asap7/fdb_replica/base/6_final.v)
CENTRAL_SPEF = $(or $(FDB_CENTRAL_SPEF),$(FDB_ROOT)/build/fdb_central/results/asap7/fdb_central/base/6_final.spef)
DELAYED_TAP = u_rep2
DELAY_FACTOR = 2000

flat-timing-fails:
	@mkdir -p $(FAIL_DIR)
	@if FDB_FLAT_ALLOW_NO_SPEF= FDB_TOP_SPEF=$(FAIL_DIR)/absent.spef FDB_FLAT_OUT=$(FAIL_DIR)/no_spef \
	  $(flat_sta) $(FDB_ROOT)/scripts/flat_timing.tcl >$(FAIL_DIR)/no_spef.log 2>&1; then \
	  echo "flat_timing.tcl ran without the top SPEF"; exit 1; fi
	@grep -q '^missing = $(FAIL_DIR)/absent.spef' $(FAIL_DIR)/no_spef.log
	@grep '^missing\|^verdict' $(FAIL_DIR)/no_spef.log
	@if FDB_REPLICA_SPEF=$(CENTRAL_SPEF) FDB_FLAT_OUT=$(FAIL_DIR)/wrong_spef \
	  $(flat_sta) $(FDB_ROOT)/scripts/flat_timing.tcl >$(FAIL_DIR)/wrong_spef.log 2>&1; then \
	  echo "flat_timing.tcl ran with the replicas' parasitics taken from the central engine"; exit 1; fi
	@grep -q '^more than .* drivers without parasitics' $(FAIL_DIR)/wrong_spef.log
	@grep '^unannotated_drivers\|^partially_unannotated_drivers\|^more than\|^verdict' $(FAIL_DIR)/wrong_spef.log
	@if FDB_CENTRAL_NETLIST=$(REPLICA_NETLIST) FDB_FLAT_OUT=$(FAIL_DIR)/black_box \
	  $(flat_sta) $(FDB_ROOT)/scripts/flat_timing.tcl >$(FAIL_DIR)/black_box.log 2>&1; then \
	  echo "flat_timing.tcl ran with fdb_central as a black box"; exit 1; fi
	@grep -q '^black_boxes = [1-9]' $(FAIL_DIR)/black_box.log
	@grep '^black box\|^black_boxes\|^verdict' $(FAIL_DIR)/black_box.log

# The copy of the top SPEF multiplies the resistance of every segment that ends on the tap's pin,
# which delays that partition's clock and nothing else. The name map is followed where there is one.
# A run on the layout as built shows that the tap moved by more than the spread limit.
clock-report-fails:
	@mkdir -p $(FAIL_DIR)
	@awk -v instance=$(DELAYED_TAP) -v factor=$(DELAY_FACTOR) ' \
	  /^\*NAME_MAP/ { in_map = 1 } \
	  in_map && $$2 == instance { alias = $$1 } \
	  /^\*(PORTS|POWER_NETS|GROUND_NETS|D_NET)/ { in_map = 0 } \
	  /^\*D_NET/ { in_net = 1; count = 0; tap = 0 } \
	  in_net { lines[++count] = $$0; if ($$1 == "*I" && ($$2 == instance ":clk" || (alias != "" && $$2 == alias ":clk"))) tap = $$2; \
	    if ($$1 != "*END") next; in_net = 0; section = ""; \
	    for (i = 1; i <= count; i++) { split(lines[i], field, " "); \
	      if (field[1] ~ /^\*/) section = field[1]; \
	      else if (tap != "" && section == "*RES" && (field[2] == tap || field[3] == tap)) { lines[i] = field[1] " " field[2] " " field[3] " " field[4] * factor; changed++ } \
	      print lines[i] } \
	    next } \
	  { print } \
	  END { if (!changed) { print "no segment ends on " instance ":clk" > "/dev/stderr"; exit 1 } \
	    printf "%d segments into %s:clk scaled by %d\n", changed, instance, factor > "/dev/stderr" }' \
	  $(TOP_SPEF) >$(FAIL_DIR)/delayed_tap.spef
	@FDB_CLOCK_OUT=$(FAIL_DIR)/baseline \
	  $(flat_sta) $(FDB_ROOT)/scripts/clock_report.tcl >$(FAIL_DIR)/baseline.log 2>&1 & baseline_job=$$!; \
	FDB_TOP_SPEF=$(FAIL_DIR)/delayed_tap.spef FDB_CLOCK_OUT=$(FAIL_DIR)/delayed_tap \
	  $(flat_sta) $(FDB_ROOT)/scripts/clock_report.tcl >$(FAIL_DIR)/delayed_tap.log 2>&1 & delayed_job=$$!; \
	FDB_CLOCK_MAX_SKEW_PS=1 FDB_CLOCK_OUT=$(FAIL_DIR)/tight_skew \
	  $(flat_sta) $(FDB_ROOT)/scripts/clock_report.tcl >$(FAIL_DIR)/tight_skew.log 2>&1 & tight_job=$$!; \
	wait $$baseline_job; wait $$delayed_job; delayed=$$?; wait $$tight_job; tight=$$?; \
	grep '^tap_\|^failed\|^verdict' $(FAIL_DIR)/delayed_tap.log; \
	grep '^clk_skew\|^failed\|^verdict' $(FAIL_DIR)/tight_skew.log; \
	if [ $$delayed = 0 ] || [ $$tight = 0 ]; then echo "clock_report.tcl passed a failing case"; exit 1; fi; \
	grep -q '^failed = .*tap_spread' $(FAIL_DIR)/delayed_tap.log && grep -q '^failed = .*clk_skew' $(FAIL_DIR)/tight_skew.log || exit 1; \
	before=$$(sed -n 's/^tap_$(DELAYED_TAP)_ps = //p' $(FAIL_DIR)/baseline/summary.txt); \
	after=$$(sed -n 's/^tap_$(DELAYED_TAP)_ps = //p' $(FAIL_DIR)/delayed_tap/summary.txt); \
	echo "tap $(DELAYED_TAP): $$before ps as built, $$after ps delayed"; \
	awk -v before="$$before" -v after="$$after" 'BEGIN { exit !(before != "" && after - before > 20) }'

# The top's own IR drop, bumps to partition pins, on each rail (scripts/ir_top.tcl, which stands in
# for the sign-off command's top-level figure; see the script's head)
IR_DIR = $(FDB_ROOT)/build/ir_top
IR_DB = $(or $(FDB_TOP_DB),$(FDB_ROOT)/build/fdb_top/results/asap7/fdb_top/base/6_final.odb)
IR_POWER = $(or $(FDB_IR_POWER),$(FDB_ROOT)/runs/signoff.csv)
ir_top = FDB_IR_DB=$(IR_DB) FDB_IR_POWER=$(IR_POWER) timeout 30m openroad -no_init -exit -threads 1 \
	$(FDB_ROOT)/scripts/ir_top.tcl

ir-top:
	@mkdir -p $(IR_DIR)
	@status=0; for net in VDD VSS; do \
	  FDB_IR_NET=$$net FDB_IR_SOURCES=$(FDB_ROOT)/flow/fdb_top/power_sources.toml FDB_IR_OUT=$(IR_DIR) \
	    $(ir_top) >$(IR_DIR)/$$net.log 2>&1 || status=1; \
	  echo "$$net: $$(grep -h '^worst_drop_pct\|^worst_at\|^error\|^verdict' $(IR_DIR)/$$net.log | tr '\n' ' ')"; \
	  grep -qs '^verdict = PASS' $(IR_DIR)/$$net.log || status=1; \
	done; exit $$status

# Failing case: the feed points of the first bump alone must break the limit.
ir-top-fails:
	@mkdir -p $(IR_DIR)/fails
	@awk '/^sources\.VDD = \[/ { print; count = 0; inside = 1; next } \
	  inside && /^\]/ { print; inside = 0; next } \
	  inside { if (++count <= 12) { sub(/,$$/, ""); line = (count == 1 ? "" : ",\n") $$0; printf "%s", line } if (count == 12) print ""; next } \
	  { print }' $(FDB_ROOT)/flow/fdb_top/power_sources.toml >$(IR_DIR)/fails/one_bump.toml
	@if FDB_IR_NET=VDD FDB_IR_SOURCES=$(IR_DIR)/fails/one_bump.toml FDB_IR_OUT=$(IR_DIR)/fails \
	  $(ir_top) >$(IR_DIR)/fails/one_bump.log 2>&1; then \
	  echo "ir_top.tcl passed with one bump"; exit 1; fi
	@grep '^feed_points\|^worst_drop_pct\|^verdict' $(IR_DIR)/fails/one_bump.log
	@grep -q '^verdict = FAIL' $(IR_DIR)/fails/one_bump.log && grep -q '^worst_drop_pct' $(IR_DIR)/fails/one_bump.log

# Where the command's top-level IR run puts each partition's sink on its M6 supply pins, against
# the V6 vias of the top's grid on those pins (scripts/ir_sinks.tcl and scripts/ir_sinks.py)
SINKS_DIR = $(FDB_ROOT)/build/ir_sinks
SINKS_RUN = $(or $(FDB_IR_RUN),$(FDB_ROOT)/build/signoff/fdb_top/ir)
SINKS_VIEWS = $(or $(FDB_PARTITION_VIEWS),$(FDB_ROOT)/build)
SINKS_LEFS = $(SINKS_VIEWS)/fdb_replica/fdb_replica.lef $(SINKS_VIEWS)/fdb_central/fdb_central.lef

ir-sinks:
	@mkdir -p $(SINKS_DIR)
	@FDB_IR_DB=$(IR_DB) FDB_IR_OUT=$(SINKS_DIR) timeout 10m openroad -no_init -exit -threads 1 \
	  $(FDB_ROOT)/scripts/ir_sinks.tcl >$(SINKS_DIR)/vias.log 2>&1 || { grep '^error' $(SINKS_DIR)/vias.log; exit 1; }
	@python3 $(FDB_ROOT)/scripts/ir_sinks.py $(SINKS_DIR) $(SINKS_RUN) $(SINKS_LEFS) >$(SINKS_DIR)/summary.txt; \
	  status=$$?; cat $(SINKS_DIR)/summary.txt; exit $$status

# Failing case: the run's VDD currents without their Current column. Needs ir-sinks first.
ir-sinks-fails:
	@mkdir -p $(SINKS_DIR)/fails
	@cut -d, -f1-6 $(SINKS_RUN)/VDD.current.csv >$(SINKS_DIR)/fails/VDD.current.csv
	@cp $(SINKS_RUN)/VSS.current.csv $(SINKS_DIR)/fails/
	@if python3 $(FDB_ROOT)/scripts/ir_sinks.py $(SINKS_DIR) $(SINKS_DIR)/fails $(SINKS_LEFS) \
	  >$(SINKS_DIR)/fails/no_current.log 2>&1; then echo "ir_sinks.py passed without currents"; exit 1; fi
	@grep '^error\|^verdict' $(SINKS_DIR)/fails/no_current.log
	@grep -q "^error = .*has no column 'Current'" $(SINKS_DIR)/fails/no_current.log

# scan_en in shift mode, at each level and at SS and FF (scripts/scan_enable.tcl): every SE pin
# (and at the top every partition's scan_en pin) timed for setup and hold from the scan_en port
SCAN_DIR = $(FDB_ROOT)/build/scan_enable
SCAN_SESSIONS = fdb_replica_ss fdb_replica_ff fdb_central_ss fdb_central_ff fdb_top_ss fdb_top_ff
scan_sta = timeout 20m $(STA) -no_init -no_splash -exit -threads 1 $(FDB_ROOT)/scripts/scan_enable.tcl

scan-enable:
	@mkdir -p $(SCAN_DIR)
	@$(MAKE) --no-print-directory -f $(TIMING_MK) -k -j3 $(SCAN_SESSIONS:%=scan-session-%); status=$$?; \
	for session in $(SCAN_SESSIONS); do \
	  echo "$$session: $$(grep -h '^verdict\|_untimed_ends\|_worst_slack_ps\|^missing' $(SCAN_DIR)/$$session/summary.txt 2>/dev/null | tr '\n' ' ')"; \
	  grep -qs '^verdict = PASS' $(SCAN_DIR)/$$session/summary.txt || status=1; \
	done; exit $$status

scan-session-%:
	@mkdir -p $(SCAN_DIR)/$*
	@rm -f $(SCAN_DIR)/$*/summary.txt
	FDB_LEVEL=$(subst _$(lastword $(subst _, ,$*)),,$*) FDB_CORNER=$(lastword $(subst _, ,$*)) FDB_SCAN_OUT=$(SCAN_DIR)/$* \
	  $(scan_sta) >$(SCAN_DIR)/$*.log 2>&1

# Failing case: each level's shift SDC with scan_en held at 1, as the SDCs held it before they timed
# it, must leave SE pins untimed.
scan-enable-fails:
	@mkdir -p $(SCAN_DIR)/fails
	@for level in fdb_replica fdb_central fdb_top; do \
	  { cat $(FDB_ROOT)/flow/$$level/shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } >$(SCAN_DIR)/fails/$$level.sdc; \
	  if FDB_LEVEL=$$level FDB_CORNER=ss FDB_SCAN_SDC=$(SCAN_DIR)/fails/$$level.sdc FDB_SCAN_OUT=$(SCAN_DIR)/fails/$$level \
	    $(scan_sta) >$(SCAN_DIR)/fails/$$level.log 2>&1; then echo "scan_enable.tcl passed $$level with scan_en held"; exit 1; fi; \
	  grep -q '^setup_untimed_ends = [1-9]' $(SCAN_DIR)/fails/$$level.log || { tail -5 $(SCAN_DIR)/fails/$$level.log; exit 1; }; \
	  echo "$$level, scan_en held at 1: $$(grep -h '^scan_enable_ends\|_untimed_ends\|^verdict' $(SCAN_DIR)/fails/$$level.log | tr '\n' ' ')"; \
	done

# The H-tree's layers and its spacing from the update bus (scripts/htree_layers.tcl): on the routed
# top, and on the guides of its global route, which detailed routing follows
HTREE_DIR = $(FDB_ROOT)/build/htree_layers
TOP_RESULTS = $(FDB_ROOT)/build/fdb_top/results/asap7/fdb_top/base
htree = timeout 20m openroad -no_init -exit -threads 1 $(FDB_ROOT)/scripts/htree_layers.tcl

htree-layers:
	@mkdir -p $(HTREE_DIR)
	@status=0; \
	ODB=$(or $(FDB_TOP_DB),$(TOP_RESULTS)/6_final.odb) FDB_HTREE_STAGE=route $(htree) >$(HTREE_DIR)/route.log 2>&1 || status=1; \
	ODB=$(or $(FDB_TOP_GRT_DB),$(TOP_RESULTS)/5_1_grt.odb) FDB_HTREE_STAGE=grt $(htree) >$(HTREE_DIR)/grt.log 2>&1 || status=1; \
	grep -h 'htree_layers: [0-9]\|update bus\|PASS\|FAIL' $(HTREE_DIR)/grt.log $(HTREE_DIR)/route.log; \
	grep -q '^htree_layers: PASS' $(HTREE_DIR)/route.log && grep -q '^htree_layers: PASS' $(HTREE_DIR)/grt.log || status=1; \
	exit $$status

# Failing case: the routed top held to M7 alone must fail on the tree's M6 wires.
htree-layers-fails:
	@mkdir -p $(HTREE_DIR)/fails
	@if ODB=$(or $(FDB_TOP_DB),$(TOP_RESULTS)/6_final.odb) FDB_HTREE_STAGE=route FDB_HTREE_CHECK_LAYERS=M7-M7 \
	  $(htree) >$(HTREE_DIR)/fails/m7_only.log 2>&1; then echo "htree_layers.tcl passed the tree on M7 alone"; exit 1; fi
	@grep 'htree_layers: [0-9]\|FAIL' $(HTREE_DIR)/fails/m7_only.log
	@grep -q 'segments off M7 away from their terminals' $(HTREE_DIR)/fails/m7_only.log && \
	  ! grep -q '^htree_layers: 0 segments off' $(HTREE_DIR)/fails/m7_only.log
