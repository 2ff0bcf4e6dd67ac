# Command lines of synthesis (gatesyn), layout (laypnr), equivalence (eqcheck) and simulation (poppy)

# Layout results depend on the thread count, so it is fixed for every run.
THREADS = 8

ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_SS_LIBS = \
  $(ASAP7_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Messages that mean a constraint matched nothing, or did nothing
SDC_UNMATCHED = \[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[SDC-002\]

# synthesis: $(1) top, $(2) output folder, $(3) RTL files, $(4) SDC, $(5) macro Liberty,
# $(6) parameters, $(7) black boxes, $(8) registers that get no clock gate
define synthesize
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' \
	SYNTH_LIBS='$(SYNTH_SS_LIBS) $(5)' SYNTH_PARAMETERS='$(6)' SYNTH_BLACKBOXES='$(7)' SYNTH_UNGATED='$(8)' \
	SYNTH_ALLOW_CELLS='' SIGNOFF_HOME=/opt/signoff THREADS=$(THREADS) \
	gatesyn --run-record $(2)/record.json tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	! grep -E '$(SDC_UNMATCHED)' $(2)/synth.log
endef

# layout stage: $(1) script, $(2) log; fails on a constraint that matches nothing
define layout
	mkdir -p $(dir $(2))
	laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	! grep -E '$(SDC_UNMATCHED)' $(2)
endef

# equivalence of a layout netlist with scan against the RTL: $(1) top, $(2) work folder,
# $(3) RTL files, $(4) netlist, $(5) synthesis stages, $(6) Liberty files
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	gatesyn ref --top $(1) $(foreach lib,$(6),--lib $(lib)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	cp -r $(5) $(2)/in/hints
	python3 tools/eqcheck/strip_scan.py $(4) $(2)/in/net.v
	python3 tools/eqcheck/job.py --top $(1) --threads $(THREADS) $(6) > $(2)/job.yaml
	cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef

# stage checks on a saved layout: $(1) DEF, $(2) SDC, $(3) edit script or nothing, $(4) work
# folder. Fails on a fault or on a constraint that matches nothing.
define stage_check
mkdir -p $(4) && BUILD_DIR=$(4) NETLIST= SDC_FILE=$(2) STAGE_DEF=$(1) STAGE_EDIT=$(3) laypnr -threads 1 -no_splash -exit flow/rbe_slice/check_stage.tcl > $(4)/stage.log 2>&1 && ! grep -E '$(SDC_UNMATCHED)' $(4)/stage.log
endef

# layout checks against the floorplan and scan targets: $(1) DEF, $(2) log
define check_targets
mkdir -p $(dir $(2)) && TARGETS_DEF=$(1) laypnr -threads 1 -no_splash -exit flow/check_targets.tcl > $(2) 2>&1
endef
