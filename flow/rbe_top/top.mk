# Slice views and the top's layout
SLICE_VIEWS = $(SLICE)/views
VIEW_CORNERS = SS TT FF
VIEW_FLOW = flow/lib/views.tcl flow/lib/corners.tcl
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(SLICE_VIEWS)/rbe_slice_$(corner).lib)
TOP_VIEWS = $(SLICE_VIEWS)/rbe_slice.lef $(VIEW_LIBS)
TOP_FLOW = flow/rbe_top/setup.tcl flow/lib/common.tcl flow/lib/scan.tcl

# the top's layout scripts read these
$(TOP)/%: export BUILD_DIR = $(TOP)
$(TOP)/%: export NETLIST = $(TOP)/1_synth.v
$(TOP)/%: export SDC_FILE = $(TOP_SDC)
$(TOP)/%: export SLICE_VIEWS := $(SLICE_VIEWS)

.PHONY: views top-floorplan top-place top-picture

# Slice views, one corner a session
views: $(TOP_VIEWS)

# The views come from the routed slice and its extracted parasitics.
# VIEW_STAGE=4_cts takes them from the slice with its clock tree instead.
VIEW_STAGE ?= 5_route
$(SLICE)/views.stamp: FORCE | $(SLICE)/$(VIEW_STAGE).odb
	$(call stamp,$(SLICE)/$(VIEW_STAGE).odb $(wildcard $(SLICE)/$(VIEW_STAGE).spef) $(SLICE_SDC) $(COMMON_SDC) flow/rbe_slice/setup.tcl flow/rbe_slice/views.tcl $(VIEW_FLOW),$(VIEW_CORNERS) $(VIEW_STAGE))

$(SLICE_VIEWS)/rbe_slice_%.lib: export VIEW_STAGE := $(VIEW_STAGE)

$(SLICE_VIEWS)/rbe_slice.gds: $(SLICE)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(SLICE_VIEWS)/rbe_slice_%.lib: export VIEW_CORNER = $*
$(SLICE_VIEWS)/rbe_slice_%.lib: $(SLICE)/views.stamp
	$(call layout,flow/rbe_slice/views.tcl,$(SLICE)/logs/views_$*.log)

# the slow corner's session writes the LEF
$(SLICE_VIEWS)/rbe_slice.lef: $(SLICE_VIEWS)/rbe_slice_SS.lib
	test -s $@

# Top layout
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-picture: $(TOP)/3_place.png

$(TOP)/floorplan.stamp: FORCE | $(TOP)/1_synth.v $(TOP_VIEWS)
	$(call stamp,$(TOP)/1_synth.v $(TOP_VIEWS) $(TOP_SDC) $(COMMON_SDC) $(TOP_FLOW) flow/rbe_top/floorplan.tcl flow/rbe_top/pdn.tcl,)

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp
	$(call layout,flow/rbe_top/floorplan.tcl,$(TOP)/logs/2_floorplan.log)
	grep -E '^floorplan: (cells|spine)' $(TOP)/logs/2_floorplan.log

$(TOP)/place.stamp: FORCE | $(TOP)/2_floorplan.odb
	$(call stamp,$(TOP)/2_floorplan.odb $(VIEW_LIBS) $(TOP_SDC) $(COMMON_SDC) $(TOP_FLOW) flow/rbe_top/place.tcl,)

$(TOP)/3_place.odb: $(TOP)/place.stamp
	$(call layout,flow/rbe_top/place.tcl,$(TOP)/logs/3_place.log)
	grep -E '^(3_[0-9a-z_]+|scan|place):|^Total |GRT-9011' $(TOP)/logs/3_place.log

$(TOP)/3_place.png: $(TOP)/3_place.odb flow/rbe_top/picture.tcl
	PICTURE_DEF=$(TOP)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/rbe_top/picture.tcl > $(TOP)/logs/3_place.picture.log 2>&1

# Floorplan and scan targets, held on the placed top and shown to fail on a
# slice left unmirrored, a channel too wide, a tile turned towards the spine's
# middle, a spare map outside the spine, a drive-side pin off the south edge,
# a chain with two clocks and a rail missing above M7
TOP_TARGET_FAULTS = top_slice_unmirrored top_channel_wide top_tile_turned top_map_outside top_pin_moved
TOP_TARGET_EDITS = top_chain_mixed top_rail_missing
TOP_CASES = tests/cases/check_targets

.PHONY: top-check-targets
top-check-targets: export TARGETS_LEVEL = rbe_top
top-check-targets: export BUILD_DIR = $(TOP)
top-check-targets: export NETLIST = $(TOP)/1_synth.v
top-check-targets: export SDC_FILE = $(TOP_SDC)
top-check-targets: export SLICE_VIEWS := $(SLICE_VIEWS)

top-check-targets: $(TOP)/3_place.odb
	$(call check_targets,$(TOP)/3_place.def,$(TOP)/logs/check_targets.log) || { grep TARGET $(TOP)/logs/check_targets.log; exit 1; }
	grep -E '^(TARGET|TARGETS)' $(TOP)/logs/check_targets.log
	for fault in $(TOP_TARGET_FAULTS); do \
	  sed -f $(TOP_CASES)/$$fault.sed $(TOP)/3_place.def > $(TOP)/$$fault.def; \
	  if cmp -s $(TOP)/3_place.def $(TOP)/$$fault.def; then echo "$$fault: the fault did not apply"; exit 1; fi; \
	  if $(call check_targets,$(TOP)/$$fault.def,$(TOP)/logs/check_targets_$$fault.log); then \
	    echo "top-check-targets passed a top with the fault $$fault"; exit 1; fi; \
	  grep -E '^TARGET FAIL' $(TOP)/logs/check_targets_$$fault.log || { echo "$$fault: the check stopped without a verdict"; exit 1; }; \
	  rm $(TOP)/$$fault.def; \
	done
	for fault in $(TOP_TARGET_EDITS); do \
	  if (export TARGETS_EDIT=$(TOP_CASES)/$$fault.tcl; $(call check_targets,$(TOP)/3_place.def,$(TOP)/logs/check_targets_$$fault.log)); then \
	    echo "top-check-targets passed a top with the fault $$fault"; exit 1; fi; \
	  grep -E '^TARGET FAIL' $(TOP)/logs/check_targets_$$fault.log || { echo "$$fault: the check stopped without a verdict"; exit 1; }; \
	done

# Clock tree, routing and GDS
TOP_BACK = $(TOP_FLOW) flow/rbe_top/corners.tcl flow/lib/corners.tcl

$(TOP)/%: export LAYOUT_HOOKS = tools/layout_hooks.tcl

.PHONY: top-cts top-route top-gds
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-gds: $(TOP)/6_final.gds

$(TOP)/cts.stamp: FORCE | $(TOP)/3_place.odb
	$(call stamp,$(TOP)/3_place.odb $(VIEW_LIBS) $(TOP_SDC) $(COMMON_SDC) $(TOP_BACK) flow/rbe_top/cts.tcl tools/layout_hooks.tcl,)

$(TOP)/4_cts.odb: $(TOP)/cts.stamp
	$(call layout,flow/rbe_top/cts.tcl,$(TOP)/logs/4_cts.log)
	grep -E '^(4_[0-9a-z_]+|cts|scan):' $(TOP)/logs/4_cts.log

$(TOP)/route.stamp: FORCE | $(TOP)/4_cts.odb
	$(call stamp,$(TOP)/4_cts.odb $(VIEW_LIBS) $(TOP_SDC) $(COMMON_SDC) $(TOP_BACK) flow/rbe_top/route.tcl tools/layout_hooks.tcl,)

$(TOP)/5_route.odb: $(TOP)/route.stamp
	$(call layout,flow/rbe_top/route.tcl,$(TOP)/logs/5_route.log)
	grep -E '^5_[0-9a-z_]+:|GRT-9011|DRT-0199|violations' $(TOP)/logs/5_route.log

# The slice enters the GDS as its own routed layout, and the SRAMs, which the
# kit ships without one, stay empty cells.
TOP_GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef $(SLICE_VIEWS)/rbe_slice.lef
TOP_GDS_CELLS = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(SLICE_VIEWS)/rbe_slice.gds

# The merge is shown to fail on a flop whose master has no layout.
GDS_CASE_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_DFFHQNV2X.lef

$(TOP)/gds.stamp: FORCE | $(TOP)/5_route.odb $(SLICE_VIEWS)/rbe_slice.gds
	$(call stamp,$(TOP)/5_route.def $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) flow/lib/gds.py,)

$(TOP)/6_final.gds: $(TOP)/gds.stamp
	python3 flow/lib/gds.py --def $(TOP)/5_route.def --lef $(TOP_GDS_LEFS) --gds $(TOP_GDS_CELLS) \
	  --tech $(PLATFORM)/KLayout/asap7.lyt --allow-empty 'fakeram*' --out $@ > $(TOP)/logs/6_final.log 2>&1 || { tail -5 $(TOP)/logs/6_final.log; exit 1; }
	grep '^gds:' $(TOP)/logs/6_final.log
	if python3 flow/lib/gds.py --def tests/cases/gds/cell_unlaid.def --lef $(GDS_CASE_LEFS) \
	  --gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --allow-empty 'fakeram*' --out $(TOP)/cell_unlaid.gds > $(TOP)/logs/6_final_unlaid.log 2>&1; then \
	  echo "the GDS merge passed a cell without a layout"; exit 1; fi
	grep '^gds: no layout for DFFHQNV2Xx1' $(TOP)/logs/6_final_unlaid.log

# routed picture
$(TOP)/5_route.png: $(TOP)/5_route.odb flow/rbe_top/picture.tcl
	PICTURE_DEF=$(TOP)/5_route.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/rbe_top/picture.tcl > $(TOP)/logs/5_route.picture.log 2>&1

.PHONY: top-route-picture
top-route-picture: $(TOP)/5_route.png
	convert $< -resize 600x -colors 64 doc/images/rbe_top_route.png

# The top's own views for the chip, one corner a session
TOP_OWN_LIBS = $(foreach corner,$(VIEW_CORNERS),$(TOP)/views/rbe_top_$(corner).lib)

$(TOP)/views.stamp: FORCE | $(TOP)/5_route.odb
	$(call stamp,$(TOP)/5_route.odb $(TOP)/5_route.spef $(TOP_VIEWS) $(TOP_SDC) $(COMMON_SDC) flow/rbe_top/setup.tcl flow/rbe_top/views.tcl $(VIEW_FLOW),$(VIEW_CORNERS))

$(TOP)/views/rbe_top_%.lib: export VIEW_CORNER = $*
$(TOP)/views/rbe_top_%.lib: $(TOP)/views.stamp
	$(call layout,flow/rbe_top/views.tcl,$(TOP)/logs/views_$*.log)

$(TOP)/views/rbe_top.lef: $(TOP)/views/rbe_top_SS.lib
	test -s $@

.PHONY: top-views
top-views: $(TOP_OWN_LIBS) $(TOP)/views/rbe_top.lef
