# Checks of the targets that sign-off does not measure, included after flow/rbe_top/top.mk.
# Each target first shows its check failing on a bad input from tests/cases/checks.
include tools/checks.mk

CHECKS = $(BUILD)/checks
CHECK_CASES = tests/cases/checks

# final inputs: the routed DEFs and the whole sign-off runs of both levels
SLICE_FINAL_DEF ?= $(SLICE)/5_route.def
TOP_FINAL_DEF ?= $(TOP)/5_route.def
SLICE_RUN ?= $(BUILD)/signoff/rbe_slice
TOP_RUN ?= $(BUILD)/signoff/rbe_top
CHECK_SLICE_LEF ?= $(SLICE)/views/rbe_slice.lef

CHECK_THREADS = 2
FLAT_THREADS = 4

OWN_CHECKS = check-utilization check-vt check-power check-ir check-flat
.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	@mkdir -p $(CHECKS) && rm -f $(CHECKS)/*.verdict
	@status=0; \
	for target in $(OWN_CHECKS); do $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; done; \
	cat $(patsubst check-%,$(CHECKS)/%.verdict,$(OWN_CHECKS)) > $(CHECKS)/summary.txt 2>/dev/null; \
	echo "own checks:"; cat $(CHECKS)/summary.txt; \
	exit $$status

# Utilization
check-utilization:
	mkdir -p $(CHECKS)/utilization
	if CHECK_LEVEL=rbe_slice CHECK_DEF=$(CHECK_CASES)/utilization_overfull.def CHECK_REPORT=$(CHECKS)/utilization/overfull.rpt \
	  $(call router_check,checks/utilization.tcl,$(CHECK_THREADS),$(CHECKS)/utilization/overfull.log); then \
	  echo "check-utilization passed an overfull slice"; exit 1; fi
	grep -E '^CHECK \S+ FAIL [0-9.]+%' $(CHECKS)/utilization/overfull.log
	@status=0; \
	CHECK_LEVEL=rbe_slice CHECK_DEF=$(SLICE_FINAL_DEF) CHECK_REPORT=$(CHECKS)/utilization_slice.rpt \
	  $(call router_check,checks/utilization.tcl,$(CHECK_THREADS),$(CHECKS)/utilization/slice.log) || status=1; \
	CHECK_LEVEL=rbe_top CHECK_DEF=$(TOP_FINAL_DEF) CHECK_REPORT=$(CHECKS)/utilization_top.rpt SLICE_LEF=$(CHECK_SLICE_LEF) \
	  $(call router_check,checks/utilization.tcl,$(CHECK_THREADS),$(CHECKS)/utilization/top.log) || status=1; \
	grep -h '^CHECK' $(CHECKS)/utilization/slice.log $(CHECKS)/utilization/top.log | tee $(CHECKS)/utilization.verdict; \
	test $$(grep -c '^CHECK' $(CHECKS)/utilization.verdict) -eq 2 || { echo "check-utilization stopped without a verdict"; exit 1; }; \
	exit $$status

# SLVT share
check-vt:
	mkdir -p $(CHECKS)/vt
	if tclsh checks/vt_share.tcl vt_share_slice $(CHECK_CASES)/vt_slvt_heavy.v $(CHECKS)/vt/slvt_heavy.rpt > $(CHECKS)/vt/slvt_heavy.log; then \
	  echo "check-vt passed a netlist with 40% SLVT"; exit 1; fi
	grep -E '^CHECK \S+ FAIL [0-9.]+%' $(CHECKS)/vt/slvt_heavy.log
	@status=0; \
	tclsh checks/vt_share.tcl vt_share_slice $(SLICE_RUN)/layout/final.v $(CHECKS)/vt_share_slice.rpt > $(CHECKS)/vt/slice.log || status=1; \
	tclsh checks/vt_share.tcl vt_share_top $(TOP_RUN)/layout/final.v $(CHECKS)/vt_share_top.rpt > $(CHECKS)/vt/top.log || status=1; \
	cat $(CHECKS)/vt/slice.log $(CHECKS)/vt/top.log | tee $(CHECKS)/vt.verdict; \
	exit $$status

# Engine power at full load and idle against the specification's targets,
# beside release 1.0's figures of both revisions. Full load is read from the
# level's whole sign-off run (its power check runs the workload); the idle
# runs of both levels run side by side with --only power over the idle
# window. The comparison reads each report and fails on any power check that
# did not pass, so the runs' own exit status is not used. Each target is
# first seen to fail on reports built to miss it alone, and a set within
# every target to pass.
POWER_RUNS = $(CHECKS)/power
POWER_SLICE_IDLE ?= checks/rbe_slice_idle.toml
POWER_TOP_IDLE ?= checks/rbe_top_idle.toml
POWER_REVISION ?= frozen
POWER_OTHER ?= $(BUILD)/checks_eco/power_engine.txt
POWER_BASELINE = checks/power_release_1_0.txt
POWER_CASES = $(CHECK_CASES)/power

# $(1) case name, $(2) slice full, $(3) slice idle, $(4) top full, $(5) top idle
power_case = tclsh checks/engine_power.tcl engine_power frozen $(POWER_BASELINE) \
  $(foreach run,$(2) $(3) $(4) $(5),$(POWER_CASES)/$(run).json) \
  $(POWER_RUNS)/case_$(1).txt /nonexistent $(POWER_RUNS)/case_$(1).rpt > $(POWER_RUNS)/case_$(1).log

check-power:
	rm -rf $(POWER_RUNS) $(CHECKS)/power_engine.txt && mkdir -p $(POWER_RUNS)
	$(call power_case,within,slice_full,slice_idle,top_full,top_idle) || { cat $(POWER_RUNS)/case_within.log; echo "check-power failed reports within every target"; exit 1; }
	if $(call power_case,full_high,slice_full,slice_idle,top_full_high,top_idle); then \
	  echo "check-power passed an engine of 42 mW at full load"; exit 1; fi
	grep -E '^CHECK engine_power_full FAIL 42.00mW 39.95mW' $(POWER_RUNS)/case_full_high.log
	if $(call power_case,idle_high,slice_full,slice_idle,top_full,top_idle_high); then \
	  echo "check-power passed an idle engine of 3 mW"; exit 1; fi
	grep -E '^CHECK engine_power_idle FAIL 3.00mW 2.50mW' $(POWER_RUNS)/case_idle_high.log
	if $(call power_case,ratio,slice_full_low,slice_idle,top_full_low,top_idle); then \
	  echo "check-power passed an idle power of 50% of full load"; exit 1; fi
	grep -E '^CHECK engine_power_ratio FAIL 50.00% 15.00%' $(POWER_RUNS)/case_ratio.log
	if $(call power_case,unannotated,slice_full,slice_idle,top_full,top_idle_unannotated); then \
	  echo "check-power read a power check that failed"; exit 1; fi
	grep -E '^CHECK \S+ FAIL .*did not pass' $(POWER_RUNS)/case_unannotated.log
	signoff run $(POWER_SLICE_IDLE) -j $(CHECK_THREADS) --only power --out $(POWER_RUNS)/slice_idle > $(POWER_RUNS)/slice_idle.log 2>&1 & \
	signoff run $(POWER_TOP_IDLE) -D power_run=test=idle -j $(CHECK_THREADS) --only power --out $(POWER_RUNS)/top_idle > $(POWER_RUNS)/top_idle.log 2>&1 & \
	wait
	tclsh checks/engine_power.tcl engine_power $(POWER_REVISION) $(POWER_BASELINE) \
	  $(SLICE_RUN)/report.json $(POWER_RUNS)/slice_idle/report.json $(TOP_RUN)/report.json $(POWER_RUNS)/top_idle/report.json \
	  $(CHECKS)/power_engine.txt $(POWER_OTHER) $(CHECKS)/engine_power.rpt | tee $(CHECKS)/power.verdict; exit $${PIPESTATUS[0]}

# IR drop of both levels together
check-ir:
	mkdir -p $(CHECKS)/ir
	if tclsh checks/ir_total.tcl ir_total $(CHECK_CASES)/ir_slice.json $(CHECK_CASES)/ir_top_over.json $(CHECKS)/ir/top_over.rpt > $(CHECKS)/ir/top_over.log; then \
	  echo "check-ir passed a drop of 2.57%"; exit 1; fi
	grep -E '^CHECK \S+ FAIL [0-9.]+%' $(CHECKS)/ir/top_over.log
	tclsh checks/ir_total.tcl ir_total $(SLICE_RUN)/report.json $(TOP_RUN)/report.json $(CHECKS)/ir_total.rpt | tee $(CHECKS)/ir.verdict; \
	exit $${PIPESTATUS[0]}

# Flat timing, both modes at both corners, with the top's constraints
FLAT = $(CHECKS)/flat
FLAT_SESSIONS = func_SS func_FF shift_SS shift_FF

check-flat:
	rm -rf $(FLAT) && mkdir -p $(FLAT)/heavy/rbe_slice/layout $(FLAT)/heavy/rbe_slice/parasitics
	ln -s $(abspath $(SLICE_RUN)/layout/final.v) $(FLAT)/heavy/rbe_slice/layout/final.v
	sed -f $(CHECK_CASES)/flat_wires_heavy.sed $(SLICE_RUN)/parasitics/SS.spef > $(FLAT)/heavy/rbe_slice/parasitics/SS.spef
	if cmp -s $(SLICE_RUN)/parasitics/SS.spef $(FLAT)/heavy/rbe_slice/parasitics/SS.spef; then \
	  echo "flat_wires_heavy: the fault did not apply"; exit 1; fi
	if FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_RUN=$(TOP_RUN) FLAT_SLICE_RUN=$(FLAT)/heavy/rbe_slice FLAT_REPORTS=$(FLAT)/heavy \
	  $(call router_check,checks/flat_timing.tcl,$(FLAT_THREADS),$(FLAT)/heavy.log); then \
	  echo "check-flat passed a slice with twenty times its wire capacitance"; exit 1; fi
	grep -E '^CHECK flat_setup_func FAIL -[0-9.]+ps' $(FLAT)/heavy.log
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_RUN=$(TOP_RUN) FLAT_SLICE_RUN=$(SLICE_RUN) FLAT_REPORTS=$(FLAT) \
	    $(call router_check,checks/flat_timing.tcl,$(FLAT_THREADS),$(FLAT)/$$session.log) || status=1; \
	done; \
	grep -h '^CHECK' $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session).log) | tee $(CHECKS)/flat.verdict; \
	test $$(grep -c '^CHECK' $(CHECKS)/flat.verdict) -ge 7 || { echo "check-flat stopped without every verdict"; exit 1; }; \
	exit $$status
