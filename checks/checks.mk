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

# Idle power. The command's power check runs on the final netlists of both
# levels, with the workload and with the idle run over its idle window. Its
# own exit status is not used, because the comparison reads each report and
# fails on any power check that did not pass.
POWER_RUNS = $(CHECKS)/power
POWER_SLICE ?= signoff/rbe_slice.toml
POWER_SLICE_IDLE ?= checks/rbe_slice_idle.toml
POWER_TOP ?= signoff/rbe_top.toml
POWER_TOP_IDLE ?= checks/rbe_top_idle.toml

check-power:
	mkdir -p $(POWER_RUNS)
	if tclsh checks/idle_power.tcl idle_power $(CHECK_CASES)/power_full.json $(CHECK_CASES)/power_idle_high.json \
	  $(CHECK_CASES)/power_full.json $(CHECK_CASES)/power_idle_high.json $(POWER_RUNS)/idle_high.rpt > $(POWER_RUNS)/idle_high.log; then \
	  echo "check-power passed an idle power of 20%"; exit 1; fi
	grep -E '^CHECK \S+ FAIL [0-9.]+%' $(POWER_RUNS)/idle_high.log
	if tclsh checks/idle_power.tcl idle_power $(CHECK_CASES)/power_full.json $(CHECK_CASES)/power_idle_unannotated.json \
	  $(CHECK_CASES)/power_full.json $(CHECK_CASES)/power_idle_high.json $(POWER_RUNS)/unannotated.rpt > $(POWER_RUNS)/unannotated.log; then \
	  echo "check-power read a power check that failed"; exit 1; fi
	grep -E '^CHECK \S+ FAIL .*did not pass' $(POWER_RUNS)/unannotated.log
	signoff run $(POWER_SLICE) -j $(CHECK_THREADS) --only power --out $(POWER_RUNS)/slice_full > $(POWER_RUNS)/slice_full.log 2>&1 || true
	signoff run $(POWER_SLICE_IDLE) -j $(CHECK_THREADS) --only power --out $(POWER_RUNS)/slice_idle > $(POWER_RUNS)/slice_idle.log 2>&1 || true
	signoff run $(POWER_TOP) -j $(CHECK_THREADS) --only power --out $(POWER_RUNS)/top_full > $(POWER_RUNS)/top_full.log 2>&1 || true
	signoff run $(POWER_TOP_IDLE) -D power_run=test=idle -j $(CHECK_THREADS) --only power --out $(POWER_RUNS)/top_idle > $(POWER_RUNS)/top_idle.log 2>&1 || true
	tclsh checks/idle_power.tcl idle_power $(foreach run,slice_full slice_idle top_full top_idle,$(POWER_RUNS)/$(run)/report.json) \
	  $(CHECKS)/idle_power.rpt | tee $(CHECKS)/power.verdict; exit $${PIPESTATUS[0]}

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
