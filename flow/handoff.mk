# Hand-off views of both revisions and both levels

HANDOFF = $(BUILD)/handoff
HANDOFF_MODES = func shift

# The ECO revision's top keeps the frozen top's routed database, so its own
# views come from that database with the ECO slices' views, one corner a
# session. The frozen top's views are the stage top-views.
TOP_ECO_VIEWS = $(TOP_ECO)/views
TOP_ECO_LIBS = $(foreach corner,$(VIEW_CORNERS),$(TOP_ECO_VIEWS)/rbe_top_$(corner).lib)
ECO_SLICE_VIEWS = $(ECO_VIEW_LIBS) $(ECO_VIEWS)/rbe_slice.lef

.PHONY: eco-top-views handoff handoff-frozen handoff-eco
eco-top-views: $(TOP_ECO_LIBS) $(TOP_ECO_VIEWS)/rbe_top.lef

$(TOP_ECO)/views.stamp: FORCE | $(TOP)/5_route.odb $(ECO_SLICE_VIEWS)
	$(call stamp,$(TOP)/5_route.odb $(TOP)/5_route.spef $(ECO_SLICE_VIEWS) $(TOP_SDC) $(COMMON_SDC) flow/rbe_top/setup.tcl flow/rbe_top/views.tcl $(VIEW_FLOW),$(VIEW_CORNERS))

$(TOP_ECO_VIEWS)/rbe_top_%.lib: export BUILD_DIR = $(TOP_ECO)
$(TOP_ECO_VIEWS)/rbe_top_%.lib: export NETLIST = $(TOP)/1_synth.v
$(TOP_ECO_VIEWS)/rbe_top_%.lib: export SDC_FILE = $(TOP_SDC)
$(TOP_ECO_VIEWS)/rbe_top_%.lib: export SLICE_VIEWS := $(ECO_VIEWS)
$(TOP_ECO_VIEWS)/rbe_top_%.lib: export VIEW_DATABASE := $(shell realpath -ms --relative-to=$(TOP_ECO) $(TOP))/5_route
$(TOP_ECO_VIEWS)/rbe_top_%.lib: export VIEW_CORNER = $*
$(TOP_ECO_VIEWS)/rbe_top_%.lib: $(TOP_ECO)/views.stamp
	$(call layout,flow/rbe_top/views.tcl,$(TOP_ECO)/logs/views_$*.log)

# the slow corner's session writes the LEF
$(TOP_ECO_VIEWS)/rbe_top.lef: $(TOP_ECO_VIEWS)/rbe_top_SS.lib
	test -s $@

# A level's files as folder/name=source: $(1) level, $(2) GDS, $(3) views
# folder, $(4) netlist, $(5) parasitics. The kit has one set of extraction
# rules, so one SPEF serves every corner.
handoff_files = $(1)/$(1).gds=$(2) $(1)/$(1).lef=$(3)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(1)/$(1)_$(corner).lib=$(3)/$(1)_$(corner).lib) \
  $(1)/$(1).v=$(4) $(1)/$(1).spef=$(5) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc=constraints/$(1)_$(mode).sdc) \
  $(1)/rbe_common.sdc=$(COMMON_SDC)

HANDOFF_FROZEN = \
  $(call handoff_files,rbe_slice,$(SLICE)/6_final.gds,$(SLICE_VIEWS),$(SLICE)/5_route.v,$(SLICE)/5_route.spef) \
  $(call handoff_files,rbe_top,$(TOP)/6_final.gds,$(TOP)/views,$(TOP)/5_route.v,$(TOP)/5_route.spef) \
  rbe_top/rbe_top.bumps.toml=$(TOP)/bumps.toml

# The ECO top's own netlist and parasitics are the frozen top's, since the
# change lies inside the slices.
HANDOFF_ECO = \
  $(call handoff_files,rbe_slice,$(ECO)/6_final.gds,$(ECO_VIEWS),$(ECO)/6_eco.v,$(ECO)/6_eco.spef) \
  $(call handoff_files,rbe_top,$(TOP_ECO)/6_final.gds,$(TOP_ECO_VIEWS),$(TOP)/5_route.v,$(TOP)/5_route.spef) \
  rbe_top/rbe_top.bumps.toml=$(TOP)/bumps.toml

# One revision's folder: $(1) revision, $(2) its files, $(3) what it is.
# Every source is checked before anything is copied, so a missing one leaves
# the folder as it was.
define handoff_revision
	status=0; \
	for file in $(2); do \
	  test -s $${file#*=} || { echo "handoff: $(1)/$${file%%=*} has no source, $${file#*=} is missing"; status=1; }; \
	done; \
	exit $$status
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)/rbe_slice $(HANDOFF)/$(1)/rbe_top
	{ echo "Hand-off views of the rebuild engine, $(3)."; \
	  echo "Written by make handoff (flow/handoff.mk) in a checkout of commit $$(git describe --always --dirty 2>/dev/null || echo unknown)."; \
	  echo; \
	  echo "The Liberty views were written one corner a session, from the functional"; \
	  echo "constraints without the neighbours' driving cells. The SRAMs have typical"; \
	  echo "timing views only, so every figure through them is an estimate. One SPEF"; \
	  echo "serves every corner. The SDC files source the sign-off command's"; \
	  echo "/opt/signoff/sdc.tcl for the mean clock arrival that port budgets count from."; \
	  echo; \
	  printf '%-30s %s\n' file source; \
	} > $(HANDOFF)/$(1)/README.txt
	for file in $(2); do \
	  cp $${file#*=} $(HANDOFF)/$(1)/$${file%%=*} || exit 1; \
	  printf '%-30s %s\n' $${file%%=*} $${file#*=} >> $(HANDOFF)/$(1)/README.txt; \
	done
	ls -l $(HANDOFF)/$(1)/rbe_slice $(HANDOFF)/$(1)/rbe_top
endef

handoff-frozen: $(SLICE)/6_final.gds $(VIEW_LIBS) $(SLICE_VIEWS)/rbe_slice.lef $(SLICE)/5_route.odb \
  $(TOP)/6_final.gds $(TOP_OWN_LIBS) $(TOP)/views/rbe_top.lef $(TOP)/5_route.odb
	$(call handoff_revision,frozen,$(HANDOFF_FROZEN),frozen revision (without the drain age rule))

handoff-eco: $(ECO)/6_final.gds $(ECO_VIEW_LIBS) $(ECO_VIEWS)/rbe_slice.lef $(ECO)/6_eco.odb \
  $(TOP_ECO)/6_final.gds $(TOP_ECO_LIBS) $(TOP_ECO_VIEWS)/rbe_top.lef $(TOP)/5_route.odb
	$(call handoff_revision,eco,$(HANDOFF_ECO),ECO revision (with the drain age rule))

handoff: handoff-frozen handoff-eco
	du -sh $(HANDOFF)/frozen/* $(HANDOFF)/eco/*
