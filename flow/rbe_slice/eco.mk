# The drain age rule as an ECO on the routed slice, its views and the top's GDS with it

ECO = $(BUILD)/rbe_slice_eco
ECO_START ?= $(SLICE)
ECO_SOURCE ?= $(BUILD)/eco/src
ECO_DESIGN ?= $(ECO_SOURCE)/designs/rbe_slice_eco.json

# The patched copy holds the frozen slice's files, some of them changed.
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(SLICE_RTL))

.PHONY: eco-synth

# Patched RTL, with the frozen slice's synthesis and constraints
eco-synth: $(ECO)/1_synth.v

# The patched copy is made again when the patch or the frozen RTL changes.
$(BUILD)/eco/src.stamp: FORCE
	$(call stamp,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(SLICE_RTL),)

$(ECO_DESIGN): $(BUILD)/eco/src.stamp
	$(MAKE) --no-print-directory eco-src

# The reference synthesis keeps the nets at which the age rule enters the
# frozen logic, so that the patch search finds them under their names.
ECO_KEEP_NETS = fold_go drain_go head_pop fold_select[*] fold_grant[*] drain_grant[*]

$(ECO)/synth.stamp: FORCE $(ECO_DESIGN)
	$(call stamp,$(ECO_RTL) $(SLICE_SDC) $(COMMON_SDC) tools/synth.tcl tools/tools.mk,$(ECO_KEEP_NETS))

$(ECO)/1_synth.v: export SYNTH_KEEP_NETS = $(ECO_KEEP_NETS)
$(ECO)/1_synth.v: $(ECO)/synth.stamp
	$(call synthesize,rbe_slice,$(ECO)/synth,$(ECO_RTL),$(SLICE_SDC),$(SLICE_MACRO_LIBS),,)
	cp $(ECO)/synth/netlist.v $@
	grep -E '^(cells|registers|area) ' $(ECO)/synth/synth.log

# The ECO's layout scripts read these.
$(ECO)/%: export BUILD_DIR = $(ECO)
$(ECO)/%: export NETLIST = $(ECO)/1_synth.v
$(ECO)/%: export SDC_FILE = $(SLICE_SDC)
$(ECO)/%: export LAYOUT_HOOKS = tools/layout_hooks.tcl
$(ECO)/%: export ECO_HOOKS = tools/eco_hooks.tcl
$(ECO)/%: export ECO_START := $(ECO_START)
$(ECO)/%: export ECO_PYTHON = $(abspath $(ECO_VENV))/bin/python

ECO_FLOW = $(SLICE_BACK) flow/lib/scan.tcl flow/lib/eco.tcl flow/lib/eco_patch.py flow/rbe_slice/eco.tcl

# The patch search's SAT solver comes from PyPI, into a folder of the build's own.
ECO_VENV = $(BUILD)/venv
ECO_SOLVER = python-sat==1.8.dev16

$(ECO_VENV)/done:
	rm -rf $(ECO_VENV)
	python3 -m venv $(ECO_VENV)
	$(ECO_VENV)/bin/pip install --quiet $(ECO_SOLVER)
	touch $@

.PHONY: eco eco-frozen eco-gds eco-views eco-equivalence eco-top-gds

# The routed slice with the change, held to what it must keep
eco: $(ECO)/6_eco.odb $(ECO)/frozen/verdict.txt

$(ECO)/eco.stamp: FORCE | $(ECO)/1_synth.v $(ECO_START)/5_route.odb $(ECO_VENV)/done
	$(call stamp,$(ECO_START)/5_route.odb $(ECO)/1_synth.v $(SLICE_SDC) $(COMMON_SDC) $(ECO_FLOW) tools/layout_hooks.tcl tools/eco_hooks.tcl,)

$(ECO)/6_eco.odb: $(ECO)/eco.stamp
	$(call layout,flow/rbe_slice/eco.tcl,$(ECO)/logs/6_eco.log)
	grep -E '^(eco|scan|6_eco):' $(ECO)/logs/6_eco.log | grep -v ' on leaf '
	grep -E '^(eco: cells|6_eco: wns|6_eco: [0-9]+ violations after)' $(ECO)/logs/6_eco.log
	$(MAKE) --no-print-directory eco-patch-check-fails

# The stage's own proof of the edited slice is seen to fail on the routed
# slice as it stood, which lacks the change.
ECO_PATCH_LIBS = $(foreach lib,$(SYNTH_SS_LIBS) $(SLICE_MACRO_LIBS),--lib $(lib))

.PHONY: eco-patch-check-fails
eco-patch-check-fails:
	if $(ECO_VENV)/bin/python flow/lib/eco_patch.py check --old $(ECO)/6_eco.start.v --new $(ECO)/1_synth.v \
	    $(ECO_PATCH_LIBS) --held scan_en=0 --ignore 'scan_out*' > $(ECO)/logs/patch_check_unpatched.log 2>&1; then \
	  echo "the patch check passed the slice without the change"; exit 1; fi
	grep -E 'differ' $(ECO)/logs/patch_check_unpatched.log | head -3

# The clock tree, the macros and the power grid are held to the start
# database, and the cells added or moved to 300. The check is shown first to
# fail on a copy whose grid has a strap moved.
ECO_CHANGES_MAX = 300
FROZEN = $(ECO)/frozen

define frozen_layout
mkdir -p $(FROZEN) && FROZEN_DB=$(1) FROZEN_PRINT=$(2) FROZEN_START=$(3) FROZEN_EDIT=$(4) FROZEN_CHANGES_MAX=$(ECO_CHANGES_MAX) \
  $(call router_check,checks/frozen_layout.tcl,1,$(5))
endef

eco-frozen: $(FROZEN)/verdict.txt

$(FROZEN)/verdict.txt: $(ECO)/6_eco.odb checks/frozen_layout.tcl tests/cases/frozen/strap_moved.tcl
	$(call frozen_layout,$(ECO_START)/5_route.odb,$(FROZEN)/start.txt,,,$(FROZEN)/start.log) || { tail -3 $(FROZEN)/start.log; exit 1; }
	if $(call frozen_layout,$(ECO)/6_eco.odb,$(FROZEN)/strap_moved.txt,$(FROZEN)/start.txt,tests/cases/frozen/strap_moved.tcl,$(FROZEN)/strap_moved.log); then \
	  echo "the frozen layout check passed a grid with a strap moved"; exit 1; fi
	grep -E '^CHECK frozen_grid FAIL' $(FROZEN)/strap_moved.log
	$(call frozen_layout,$(ECO)/6_eco.odb,$(FROZEN)/final.txt,$(FROZEN)/start.txt,,$(FROZEN)/final.log) \
	  || { grep '^CHECK' $(FROZEN)/final.log; exit 1; }
	grep '^CHECK' $(FROZEN)/final.log | tee $@

# GDS, streamed as the frozen slice's is. The SRAMs stay empty cells.
eco-gds: $(ECO)/6_final.gds

$(ECO)/gds.stamp: FORCE | $(ECO)/6_eco.odb
	$(call stamp,$(ECO)/6_eco.def $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS) flow/lib/gds.py,)

$(ECO)/6_final.gds: $(ECO)/gds.stamp
	$(PYTHON) flow/lib/gds.py --def $(ECO)/6_eco.def --lef $(SLICE_GDS_LEFS) --gds $(SLICE_GDS_CELLS) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --allow-empty 'fakeram*' --out $@ > $(ECO)/logs/6_final.log 2>&1 || { tail -5 $(ECO)/logs/6_final.log; exit 1; }
	grep '^gds:' $(ECO)/logs/6_final.log

# Views for the top, from the frozen slice's views script, one corner a session
ECO_VIEWS = $(ECO)/views
ECO_VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/rbe_slice_$(corner).lib)

eco-views: $(ECO_VIEW_LIBS) $(ECO_VIEWS)/rbe_slice.lef $(ECO_VIEWS)/rbe_slice.gds

$(ECO)/views.stamp: FORCE | $(ECO)/6_eco.odb
	$(call stamp,$(ECO)/6_eco.odb $(ECO)/6_eco.spef $(SLICE_SDC) $(COMMON_SDC) flow/rbe_slice/setup.tcl flow/rbe_slice/views.tcl $(VIEW_FLOW),$(VIEW_CORNERS))

$(ECO_VIEWS)/rbe_slice_%.lib: export VIEW_CORNER = $*
$(ECO_VIEWS)/rbe_slice_%.lib: export VIEW_STAGE = 6_eco
$(ECO_VIEWS)/rbe_slice_%.lib: $(ECO)/views.stamp
	$(call layout,flow/rbe_slice/views.tcl,$(ECO)/logs/views_$*.log)

$(ECO_VIEWS)/rbe_slice.lef: $(ECO_VIEWS)/rbe_slice_SS.lib
	test -s $@

$(ECO_VIEWS)/rbe_slice.gds: $(ECO)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

# Equivalence of the ECO'd netlist, with its scan chains, against the patched RTL
eco-equivalence: $(ECO)/6_eco.odb
	$(call equivalence,rbe_slice,$(ECO)/equivalence,$(ECO_RTL),$(ECO)/6_eco.v,$(ECO)/synth/hints,$(SYNTH_SS_LIBS) $(SLICE_MACRO_LIBS))

# The top's own routed layout with the ECO'd slices merged in
TOP_ECO = $(BUILD)/rbe_top_eco
TOP_ECO_GDS_LEFS = $(filter-out $(SLICE_VIEWS)/rbe_slice.lef,$(TOP_GDS_LEFS)) $(ECO_VIEWS)/rbe_slice.lef
TOP_ECO_GDS_CELLS = $(filter-out $(SLICE_VIEWS)/rbe_slice.gds,$(TOP_GDS_CELLS)) $(ECO_VIEWS)/rbe_slice.gds

eco-top-gds: $(TOP_ECO)/6_final.gds

$(TOP_ECO)/gds.stamp: FORCE | $(TOP)/5_route.odb $(ECO_VIEWS)/rbe_slice.gds $(ECO_VIEWS)/rbe_slice.lef
	$(call stamp,$(TOP)/5_route.def $(TOP_ECO_GDS_LEFS) $(TOP_ECO_GDS_CELLS) flow/lib/gds.py,)

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/gds.stamp
	mkdir -p $(TOP_ECO)/logs
	$(PYTHON) flow/lib/gds.py --def $(TOP)/5_route.def --lef $(TOP_ECO_GDS_LEFS) --gds $(TOP_ECO_GDS_CELLS) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --allow-empty 'fakeram*' --out $@ > $(TOP_ECO)/logs/6_final.log 2>&1 || { tail -5 $(TOP_ECO)/logs/6_final.log; exit 1; }
	grep '^gds:' $(TOP_ECO)/logs/6_final.log

# The top's design with the patched sources, read from the copy that the
# slice's patched design reads, and with its bench defines
ECO_COPIED = rtl/ tb/ model/ tests/ constraints/

$(TOP_ECO)/design.json: design.json $(ECO_DESIGN)
	mkdir -p $(dir $@)
	python3 -c 'import json, sys; \
	  top, patched = (json.load(open(path)) for path in sys.argv[1:3]); \
	  moved = lambda item: {k: moved(v) for k, v in item.items()} if isinstance(item, dict) else \
	    [moved(v) for v in item] if isinstance(item, list) else \
	    "$(ECO_SOURCE)/" + item if isinstance(item, str) and item.startswith(tuple(sys.argv[3:])) else item; \
	  top = moved(top); top["bench"]["defines"] = patched["bench"].get("defines", []); \
	  json.dump(top, sys.stdout, indent=2)' design.json $(ECO_DESIGN) $(ECO_COPIED) > $@

eco-top-gds: $(TOP_ECO)/design.json

# The ECO revision's layouts: the slice's ECO, held to its frozen start, its
# GDS and views, and the top's GDS and views with the ECO'd slices
.PHONY: eco-layout eco-scan-shift eco-four-state eco-own-checks
eco-layout: eco eco-gds eco-views eco-top-gds eco-top-views

# The project's own checks and netlist simulations on the ECO revision: the
# same targets, given the ECO'd slice's netlist, chain report, DEF and views,
# the ECO revision's sign-off runs and configurations, and folders of their own
ECO_GATE_VARS = GATE=$(BUILD)/gate_eco GATE_SLICE_NETLIST=$(ECO)/6_eco.v GATE_SLICE_CHAIN_REPORT=$(ECO)/logs/6_eco.log
ECO_CHECK_VARS = CHECKS=$(BUILD)/checks_eco SLICE_FINAL_DEF=$(ECO)/6_eco.def CHECK_SLICE_LEF=$(ECO_VIEWS)/rbe_slice.lef \
  SLICE_RUN=$(BUILD)/signoff/rbe_slice_eco TOP_RUN=$(BUILD)/signoff/rbe_top_eco \
  POWER_SLICE_IDLE=checks/rbe_slice_eco_idle.toml POWER_TOP_IDLE=checks/rbe_top_eco_idle.toml \
  POWER_REVISION=eco POWER_OTHER=$(BUILD)/checks/power_engine.txt

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_GATE_VARS)

eco-four-state:
	$(MAKE) --no-print-directory four-state $(ECO_GATE_VARS)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

# Pictures of the ECO: the macros and the added cells alone, the whole slice
# and the box around the change. The documents show small copies (ImageMagick).
.PHONY: eco-picture
$(ECO)/6_eco.png $(ECO)/6_eco_zoom.png: $(ECO)/6_eco.odb flow/lib/eco_picture.tcl
	PICTURE_DEF=$(ECO)/6_eco.def PICTURE_CHANGES=$(ECO)/reports/6_eco.changes.rpt PICTURE=$@ \
	  PICTURE_ZOOM=$(if $(findstring zoom,$@),1,0) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/lib/eco_picture.tcl > $(ECO)/logs/$(notdir $@).log 2>&1 || { tail -5 $(ECO)/logs/$(notdir $@).log; exit 1; }
	grep '^eco_picture:' $(ECO)/logs/$(notdir $@).log

eco-picture: $(ECO)/6_eco.png $(ECO)/6_eco_zoom.png
	convert $(ECO)/6_eco.png -resize 400x -colors 64 doc/images/rbe_slice_eco.png
	convert $(ECO)/6_eco_zoom.png -resize 600x -colors 64 doc/images/rbe_slice_eco_zoom.png
