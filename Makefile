# Rebuild engine: synthesis, layout and checks
SHELL := /bin/bash
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
BUILD = build
SLICE = $(BUILD)/rbe_slice
TOP = $(BUILD)/rbe_top
export FLOW_HOME

-include model/model.mk
include tools/tools.mk

# Sources
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL := $(call design_files,designs/rbe_slice.json)
TOP_RTL := $(call design_files,design.json)
SLICE_SDC = constraints/rbe_slice_func.sdc
TOP_SDC = constraints/rbe_top_func.sdc
COMMON_SDC = constraints/rbe_common.sdc

SLICE_MACRO_LIBS = $(PLATFORM)/lib/NLDM/fakeram_256x128.lib
TOP_MACRO_LIBS = $(PLATFORM)/lib/NLDM/fakeram_256x64.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib
SLICE_FLOW = flow/rbe_slice/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl

# the slice's layout scripts read these
$(SLICE)/%: export BUILD_DIR = $(SLICE)
$(SLICE)/%: export NETLIST = $(SLICE)/1_synth.v
$(SLICE)/%: export SDC_FILE = $(SLICE_SDC)
$(SLICE)/%: export LAYOUT_HOOKS = tools/layout_hooks.tcl
check-targets: export BUILD_DIR = $(SLICE)
check-targets: export NETLIST = $(SLICE)/1_synth.v
check-targets: export SDC_FILE = $(SLICE_SDC)

.PHONY: synth synth-slice synth-top floorplan place cts route gds picture check-targets stage-faults equivalence early bench ci ci-top ci-slice ci-layout clean-slice FORCE
FORCE:

# Stages are redone when the content of their inputs changes, not their
# dates. Each stamp holds a hash of its inputs and settings, and is rewritten
# only when that changes. The stage before is an order-only prerequisite, so
# it is brought up to date without its date counting.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: synth-slice synth-top
synth-slice: $(SLICE)/1_synth.v
synth-top: $(TOP)/1_synth.v

$(SLICE)/synth.stamp: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) $(COMMON_SDC) tools/synth.tcl tools/tools.mk,)

$(SLICE)/1_synth.v: $(SLICE)/synth.stamp
	$(call synthesize,rbe_slice,$(SLICE)/synth,$(SLICE_RTL),$(SLICE_SDC),$(SLICE_MACRO_LIBS),,)
	cp $(SLICE)/synth/netlist.v $@
	grep -E '^(cells|registers|area) ' $(SLICE)/synth/synth.log

# The read request registers load on rdreq_ready in the same cycle, and a
# clock gate would have to take that enable a tree's depth early.
TOP_UNGATED = u_read_issue.rdreq_*

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(COMMON_SDC) tools/synth.tcl tools/tools.mk,$(TOP_UNGATED))

$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call synthesize,rbe_top,$(TOP)/synth,$(TOP_RTL),$(TOP_SDC),$(TOP_MACRO_LIBS),,rbe_slice,$(TOP_UNGATED))
	cp $(TOP)/synth/netlist.v $@
	grep -E '^(cells|registers|area) ' $(TOP)/synth/synth.log

# Standard cells, flip-flops and macros of each unit, for the size tables of
# the specification
.PHONY: unit-sizes
unit-sizes: $(SLICE)/1_synth.v $(TOP)/1_synth.v
	python3 flow/lib/unit_sizes.py --netlist $(SLICE)/synth/netlist.v --lib $(SYNTH_SS_LIBS) $(SLICE_MACRO_LIBS) > $(SLICE)/synth/units.txt
	python3 flow/lib/unit_sizes.py --netlist $(TOP)/synth/netlist.v --lib $(SYNTH_SS_LIBS) $(TOP_MACRO_LIBS) \
	  --block $(SLICE)/synth/netlist.v > $(TOP)/synth/units.txt
	cat $(SLICE)/synth/units.txt $(TOP)/synth/units.txt

# Slice layout
floorplan: $(SLICE)/2_floorplan.odb
place: $(SLICE)/3_place.odb $(SLICE)/3_place.png

$(SLICE)/floorplan.stamp: FORCE | $(SLICE)/1_synth.v
	$(call stamp,$(SLICE)/1_synth.v $(SLICE_SDC) $(COMMON_SDC) $(SLICE_FLOW) flow/rbe_slice/floorplan.tcl flow/rbe_slice/pdn.tcl,)

$(SLICE)/2_floorplan.odb: $(SLICE)/floorplan.stamp
	$(call layout,flow/rbe_slice/floorplan.tcl,$(SLICE)/logs/2_floorplan.log)

$(SLICE)/place.stamp: FORCE | $(SLICE)/2_floorplan.odb
	$(call stamp,$(SLICE)/2_floorplan.odb $(SLICE_FLOW) flow/rbe_slice/place.tcl,)

$(SLICE)/3_place.odb: $(SLICE)/place.stamp
	$(call layout,flow/rbe_slice/place.tcl,$(SLICE)/logs/3_place.log)
	grep -E '^(3_1_global|3_place|3_place_routes|scan|place):|^Total ' $(SLICE)/logs/3_place.log

$(SLICE)/3_place.png: $(SLICE)/3_place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(SLICE)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(SLICE)/logs/3_place.picture.log 2>&1

# Clock tree, routing and GDS
SLICE_BACK = $(SLICE_FLOW) flow/lib/corners.tcl
SLICE_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x128.lef
SLICE_GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds
PYTHON ?= python3

cts: $(SLICE)/4_cts.odb
route: $(SLICE)/5_route.odb
gds: $(SLICE)/6_final.gds

$(SLICE)/cts.stamp: FORCE | $(SLICE)/3_place.odb
	$(call stamp,$(SLICE)/3_place.odb $(SLICE_SDC) $(COMMON_SDC) $(SLICE_BACK) flow/rbe_slice/cts.tcl,)

$(SLICE)/4_cts.odb: $(SLICE)/cts.stamp
	$(call layout,flow/rbe_slice/cts.tcl,$(SLICE)/logs/4_cts.log)
	grep -E '^(4_[0-9a-z_]+|cts):' $(SLICE)/logs/4_cts.log

$(SLICE)/route.stamp: FORCE | $(SLICE)/4_cts.odb
	$(call stamp,$(SLICE)/4_cts.odb $(SLICE_SDC) $(COMMON_SDC) $(SLICE_BACK) flow/rbe_slice/route.tcl tools/layout_hooks.tcl,)

$(SLICE)/5_route.odb: $(SLICE)/route.stamp
	$(call layout,flow/rbe_slice/route.tcl,$(SLICE)/logs/5_route.log)
	grep -E '^5_[0-9a-z_]+:' $(SLICE)/logs/5_route.log

# The kit has no layout of the SRAMs, so they stay empty cells, which
# sign-off takes as black boxes with their LEF pins.
$(SLICE)/gds.stamp: FORCE | $(SLICE)/5_route.odb
	$(call stamp,$(SLICE)/5_route.def $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS) flow/lib/gds.py,)

$(SLICE)/6_final.gds: $(SLICE)/gds.stamp
	$(PYTHON) flow/lib/gds.py --def $(SLICE)/5_route.def --lef $(SLICE_GDS_LEFS) --gds $(SLICE_GDS_CELLS) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --allow-empty 'fakeram*' --out $@ > $(SLICE)/logs/6_final.log 2>&1 || { tail -5 $(SLICE)/logs/6_final.log; exit 1; }
	grep '^gds:' $(SLICE)/logs/6_final.log
	if $(PYTHON) flow/lib/gds.py --def tests/cases/gds/slice_unlaid.def --lef $(SLICE_GDS_LEFS) \
	  --gds $(SLICE_GDS_CELLS) --tech $(PLATFORM)/KLayout/asap7.lyt --out $(SLICE)/slice_unlaid.gds \
	  > $(SLICE)/logs/6_final_unlaid.log 2>&1; then echo "the GDS merge passed an SRAM without a layout"; exit 1; fi
	grep '^gds: no layout for fakeram_256x128' $(SLICE)/logs/6_final_unlaid.log

$(SLICE)/5_route.png: $(SLICE)/5_route.odb flow/lib/picture.tcl
	PICTURE_DEF=$(SLICE)/5_route.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/picture.tcl > $(SLICE)/logs/5_route.picture.log 2>&1

# The documents show a small copy. Drawn small, the cells would not show at all.
picture: $(SLICE)/3_place.png $(SLICE)/5_route.png $(TOP)/3_place.png
	convert $(SLICE)/3_place.png -resize 400x -colors 64 doc/images/rbe_slice_place.png
	convert $(SLICE)/5_route.png -resize 400x -colors 64 doc/images/rbe_slice_route.png
	convert $(TOP)/3_place.png -resize 600x -colors 64 doc/images/rbe_top_place.png

# Floorplan and scan targets, held on the placed slice and shown to fail on a
# macro turned away from its partner, on one off the M4 track grid and on a
# scanned synchronizer flop
TARGET_FAULTS = macro_turned macro_off_track synchronizer_scanned

check-targets: $(SLICE)/3_place.odb
	$(call check_targets,$(SLICE)/3_place.def,$(SLICE)/logs/check_targets.log) || { grep TARGET $(SLICE)/logs/check_targets.log; exit 1; }
	grep -E '^(TARGET|TARGETS)' $(SLICE)/logs/check_targets.log
	for fault in $(TARGET_FAULTS); do \
	  sed -f tests/cases/check_targets/$$fault.sed $(SLICE)/3_place.def > $(SLICE)/$$fault.def; \
	  if cmp -s $(SLICE)/3_place.def $(SLICE)/$$fault.def; then echo "$$fault: the fault did not apply"; exit 1; fi; \
	  if $(call check_targets,$(SLICE)/$$fault.def,$(SLICE)/logs/check_targets_$$fault.log); then \
	    echo "check-targets passed a slice with the fault $$fault"; exit 1; fi; \
	  grep -E '^TARGET FAIL' $(SLICE)/logs/check_targets_$$fault.log; \
	done

# The stage checks that stop the flow, shown to pass on the placed slice and to
# fail once on each kind of fault: an unconstrained endpoint, a constraint that
# matches nothing, a macro outside the core, an open supply pin and a clock
# gate whose test enable is tied
FAULTS = $(SLICE)/faults
CASES = tests/cases/check_targets

stage-faults: $(SLICE)/3_place.odb
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)/sdc
	$(call stage_check,$(SLICE)/3_place.def,$(SLICE_SDC),,$(FAULTS)/none) || { grep FAULT $(FAULTS)/none/stage.log; exit 1; }
	cp $(COMMON_SDC) $(FAULTS)/sdc/
	sed -f $(CASES)/output_unconstrained.sed $(SLICE_SDC) > $(FAULTS)/sdc/output_unconstrained.sdc
	sed -f $(CASES)/port_unmatched.sed $(SLICE_SDC) > $(FAULTS)/sdc/port_unmatched.sdc
	sed -f $(CASES)/macro_outside.sed $(SLICE)/3_place.def > $(FAULTS)/macro_outside.def
	for fault in output_unconstrained port_unmatched; do \
	  if $(call stage_check,$(SLICE)/3_place.def,$(FAULTS)/sdc/$$fault.sdc,,$(FAULTS)/$$fault); then \
	    echo "stage checks passed the fault $$fault"; exit 1; fi; \
	done
	if $(call stage_check,$(FAULTS)/macro_outside.def,$(SLICE_SDC),,$(FAULTS)/macro_outside); then \
	  echo "stage checks passed the fault macro_outside"; exit 1; fi
	for fault in supply_open gate_tied; do \
	  if $(call stage_check,$(SLICE)/3_place.def,$(SLICE_SDC),$(CASES)/$$fault.tcl,$(FAULTS)/$$fault); then \
	    echo "stage checks passed the fault $$fault"; exit 1; fi; \
	done
	grep -m1 -E 'FAULT check: constraints' $(FAULTS)/output_unconstrained/stage.log
	grep -m1 -E '$(SDC_UNMATCHED)' $(FAULTS)/port_unmatched/stage.log
	grep -m1 -E 'FAULT check: macro .* leaves the core' $(FAULTS)/macro_outside/stage.log
	grep -m1 -E 'FAULT check: supply pin .*VDD' $(FAULTS)/supply_open/stage.log
	grep -m1 -E 'FAULT check: clock gate .* test enable' $(FAULTS)/gate_tied/stage.log

# Equivalence of the placed netlist, with its scan chains, against the RTL
equivalence: $(SLICE)/3_place.odb
	$(call equivalence,rbe_slice,$(SLICE)/equivalence,$(SLICE_RTL),$(SLICE)/3_place.v,$(SLICE)/synth/hints,$(SYNTH_SS_LIBS) $(SLICE_MACRO_LIBS))

# Sign-off
early: $(SLICE)/3_place.odb $(TOP)/1_synth.v
	signoff run signoff/rbe_slice.toml --early $(SLICE)/3_place.def --out $(BUILD)/signoff/rbe_slice.early
	signoff run signoff/rbe_top.toml --early $(TOP)/1_synth.v --out $(BUILD)/signoff/rbe_top.early

bench:
	signoff run signoff/rbe_top.toml --only lock,design,bench --out $(BUILD)/signoff/rbe_top.bench
	signoff run signoff/rbe_slice.toml --only lock,design,bench --out $(BUILD)/signoff/rbe_slice.bench

# The run throughput_w4 misses its 1.6 beats per cycle (pending list), so it
# stays out of the sign-off bench and runs here alone on each revision, from a
# copy of the design file and configuration
BENCH_W4 = $(BUILD)/bench_w4

define bench_w4
	mkdir -p $(BENCH_W4)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["bench"]["plusargs"] = ["+test=throughput_w4 +seed=1"]; \
	  json.dump(design, sys.stdout, indent=2)' $(1) > $(BENCH_W4)/$(3).json
	sed -e 's#^design = .*#design = "$(BENCH_W4)/$(3).json"#' $(2) > $(BENCH_W4)/$(3).toml
	signoff run $(BENCH_W4)/$(3).toml --only design,bench --out $(BUILD)/signoff/$(3).w4
endef

.PHONY: bench-w4 eco-bench-w4
bench-w4:
	$(call bench_w4,design.json,signoff/rbe_top.toml,rbe_top)

eco-bench-w4: eco-src $(BUILD)/rbe_top_eco/design.json
	$(call bench_w4,$(BUILD)/rbe_top_eco/design.json,signoff/rbe_top_eco.toml,rbe_top_eco)

# CI: both levels' bench, coverage and mutants beside the slice's layout checks, with
# 4 + 3 + 8 threads on the 15 cores, and then the ECO revision's bench
CI_TARGETS = ci-top ci-slice ci-layout

ci:
	$(MAKE) -j 3 $(CI_TARGETS)
	$(MAKE) ci-eco

ci-top:
	signoff run signoff/rbe_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rbe_top.ci

ci-slice:
	signoff run signoff/rbe_slice.toml -j 3 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rbe_slice.ci

ci-layout:
	$(MAKE) -j 1 place equivalence early check-targets stage-faults

clean-slice:
	rm -rf $(SLICE)

# the top level
include flow/rbe_top/top.mk

# the late change (ECO revision)
include eco/eco.mk
include flow/rbe_slice/eco.mk
include flow/handoff.mk

# netlist simulations
include tb/gate/gate.mk

# the project's own sign-off scripts
include checks/checks.mk

# Both revisions at both levels from the checkout to GDS: the frozen design,
# and the ECO revision, the drain age rule brought into the routed slice by
# its ECO stage, which runs beside the frozen revision's sign-off. Then the
# whole sign-off of each revision, the slice before the top, which reads the
# slice's run, the project's own checks and the hand-off folder of each.
# Outside CI. All steps run, and the target fails if any of them failed; the
# ECO revision's checks and folder are left out where its layout failed.
# SIGNOFF_RECORD=--record writes the runs' main figures to runs/signoff.csv,
# after a change that moves them, and SIGNOFF_RELEASE=--release applies the
# release bars. The sign-off command refuses the two in one run, since a
# release compares its figures with the committed record: record first,
# commit runs/signoff.csv, then release.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=
ifneq ($(and $(SIGNOFF_RECORD),$(SIGNOFF_RELEASE)),)
$(error SIGNOFF_RECORD and SIGNOFF_RELEASE go in runs of their own: record, commit runs/signoff.csv, then release)
endif
SIGNOFF_THREADS = 4
ECO_LAYOUT_DONE = $(BUILD)/signoff/eco_layout.done

.PHONY: signoff signoff-frozen signoff-eco checks-frozen checks-eco
signoff:
	$(MAKE) gds views top-gds
	rm -f $(ECO_LAYOUT_DONE)
	status=0; \
	$(MAKE) -j 2 signoff-frozen signoff-eco || status=1; \
	$(MAKE) checks-frozen handoff-frozen || status=1; \
	if test -f $(ECO_LAYOUT_DONE); then $(MAKE) checks-eco handoff-eco || status=1; \
	else echo "signoff: the ECO revision has no layout, so its checks and hand-off folder are left out"; status=1; fi; \
	exit $$status

signoff-frozen:
	status=0; \
	signoff run signoff/rbe_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/rbe_slice || status=1; \
	signoff run signoff/rbe_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/rbe_top || status=1; \
	exit $$status

signoff-eco:
	$(MAKE) eco-layout
	mkdir -p $(dir $(ECO_LAYOUT_DONE)) && touch $(ECO_LAYOUT_DONE)
	status=0; \
	signoff run signoff/rbe_slice_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/rbe_slice_eco || status=1; \
	signoff run signoff/rbe_top_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/rbe_top_eco || status=1; \
	exit $$status

checks-frozen:
	status=0; \
	$(MAKE) scan-shift four-state || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

checks-eco:
	status=0; \
	$(MAKE) eco-scan-shift eco-four-state || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status
