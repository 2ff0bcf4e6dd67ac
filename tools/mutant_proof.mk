# Equivalence of sign-off's surviving mutants with the RTL (synthesis, gatesyn; equivalence, eqcheck;
# induction, Yosys and SymbiYosys)
#   make -f tools/mutant_proof.mk mutant-proof-MODULE.WHAT          slice case, in rbe_slice_env
#   make -f tools/mutant_proof.mk mutant-proof-top-[u_sliceK.]MODULE.WHAT   whole top
#   make -f tools/mutant_proof.mk mutant-induction-MODULE.WHAT      slice case, by induction
#   make -f tools/mutant_proof.mk mutant-proofs                     proved and control cases
ifndef synthesize
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include tools/tools.mk
endif

MUTANT_CASES = tests/cases/mutants
MUTANT_BUILD = build/mutant_proof
MUTANT_THREADS ?= 2
MUTANT_WALL_S ?= 1800
MUTANT_SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rbe_slice.json"))["files"]))')
MUTANT_TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MUTANT_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_SLICE_MACRO = $(MUTANT_NLDM)/fakeram_256x128.lib
MUTANT_TOP_MACROS = $(MUTANT_NLDM)/fakeram_256x64.lib $(MUTANT_NLDM)/fakeram7_256x32.lib
MUTANT_ENV = $(MUTANT_CASES)/rbe_slice_env.sv
MUTANT_VIEW = $(MUTANT_CASES)/fakeram_256x128_proof.v

# Cases that are proved, and cases whose slice differs from the RTL at a port, which show
# that the check finds a difference
MUTANT_PROVED = rbe_drain.spacing_reset rbe_slice.fold_busy rbe_slice_input.slot_entry6 rbe_slice_input.fold_q_entry6
MUTANT_DIFFERS = rbe_slice_input.busy rbe_drain.valid_stage4

# Cases proved by induction rather than by the equivalence check, each with the
# invariants that it needs (tests/cases/mutants/rbe_slice_invariants.svh), and the
# case that differs at a port, which the induction must fail to prove
MUTANT_INDUCTION = rbe_slice.fold_busy rbe_slice_input.slot_entry6 rbe_slice_input.fold_q_entry6
MUTANT_INDUCTION_DEFINES_rbe_slice.fold_busy = GATE_OPENS_MORE
MUTANT_INDUCTION_DEFINES_rbe_slice_input.slot_entry6 = ORDER_FIELDS_VALID
MUTANT_INDUCTION_DEFINES_rbe_slice_input.fold_q_entry6 = ORDER_FIELDS_VALID
MUTANT_INDUCTION_CONTROL = rbe_drain.valid_stage4
MUTANT_INDUCTION_WALL_S ?= 3600

# Mutants of the slice's clock gate enable. The macros sit behind that gate, so these cases
# compare each macro through its proof view, which counts an edge only while ce_in is high.
MUTANT_GATED = rbe_slice.fold_busy rbe_slice_input.busy

mutant_module = $(firstword $(subst ., ,$(1)))
mutant_kind = $(if $(filter $(1),$(MUTANT_GATED)),view,box)
mutant_libs = $(SYNTH_SS_LIBS) $(if $(filter view,$(1)),,$(MUTANT_SLICE_MACRO))
mutant_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]
comma := ,
empty :=
space := $(empty) $(empty)

# job of one check: $(1) work folder, $(2) Liberty files, $(3) clocks, $(4) resets
define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(if $(filter 2,$(words $(3))),rbe_top,rbe_slice_env)'"; \
	  echo "verilog_design2_top: '$(if $(filter 2,$(words $(3))),rbe_top,rbe_slice_env)'"; \
	  echo "liberty_files: $(call mutant_list,$(2))"; \
	  echo "mode: reset"; \
	  echo "registers: free"; \
	  echo "reset: {$(subst @,$(space),$(subst $(space),$(comma)$(space),$(foreach reset,$(4),$(reset):@0)))}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(call mutant_list,$(3))"; \
	  $(if $(filter 2,$(words $(3))),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(MUTANT_WALL_S)"; \
	  echo "trace_vcd: 'difference.vcd'"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; echo $$status > status; grep -v 'search is at work' eqcheck.log | tail -3; exit $$status
endef

.PHONY: mutant-proofs FORCE
FORCE:

mutant-proofs: $(addprefix mutant-proof-,$(filter-out $(MUTANT_INDUCTION),$(MUTANT_PROVED))) \
               $(addprefix mutant-induction-,$(filter $(MUTANT_INDUCTION),$(MUTANT_PROVED)))
	for name in $(MUTANT_INDUCTION_CONTROL); do \
	  $(MAKE) -f tools/mutant_proof.mk mutant-induction-$$name && { echo "$$name: the induction proved a case that differs"; exit 1; }; \
	  grep -q 'Assert failed' $(MUTANT_BUILD)/induction-$$name/proof.log || { echo "$$name: the induction failed without a failing assertion"; exit 1; }; \
	done
	for name in $(MUTANT_DIFFERS); do \
	  rm -f $(MUTANT_BUILD)/$$name/work/status; \
	  $(MAKE) -f tools/mutant_proof.mk mutant-proof-$$name; \
	  status=$$(cat $(MUTANT_BUILD)/$$name/work/status 2>/dev/null); \
	  if [ "$$status" != 1 ]; then echo "$$name: the check did not find the difference (exit $$status)"; exit 1; fi; \
	done

$(MUTANT_BUILD)/%: THREADS = $(MUTANT_THREADS)
mutant-proof-%: THREADS = $(MUTANT_THREADS)

# slice environment, synthesized once with the slice as a black box
$(MUTANT_BUILD)/env/netlist.v: $(MUTANT_ENV) $(MUTANT_CASES)/rbe_slice_env.sdc $(MUTANT_SLICE_RTL)
	$(call synthesize,rbe_slice_env,$(MUTANT_BUILD)/env/synth,$(MUTANT_SLICE_RTL) $(MUTANT_ENV),$(MUTANT_CASES)/rbe_slice_env.sdc,$(MUTANT_SLICE_MACRO),,rbe_slice,)
	cp $(MUTANT_BUILD)/env/synth/netlist.v $@

# the macro's proof view as cells
$(MUTANT_BUILD)/view/netlist.v: $(MUTANT_VIEW) $(MUTANT_CASES)/fakeram_256x128_proof.sdc
	$(call synthesize,fakeram_256x128,$(MUTANT_BUILD)/view/synth,$(MUTANT_VIEW),$(MUTANT_CASES)/fakeram_256x128_proof.sdc,,,fakeram_256x128_core,)
	cp $(MUTANT_BUILD)/view/synth/netlist.v $@

# the unmutated slice in the environment, with its macros as boxes or as their proof view
$(MUTANT_BUILD)/ref-box/ref.v: $(MUTANT_ENV) $(MUTANT_SLICE_RTL)
	mkdir -p $(dir $@)
	gatesyn ref --top rbe_slice_env $(foreach lib,$(call mutant_libs,box),--lib $(lib)) --findings $(dir $@)findings.txt \
	  -o $@ $(MUTANT_SLICE_RTL) $(MUTANT_ENV) > $(dir $@)ref.log 2>&1 || { tail -20 $(dir $@)ref.log; exit 1; }

$(MUTANT_BUILD)/ref-view/ref.v: $(MUTANT_ENV) $(MUTANT_VIEW) $(MUTANT_SLICE_RTL)
	mkdir -p $(dir $@)
	gatesyn ref --top rbe_slice_env $(foreach lib,$(call mutant_libs,view),--lib $(lib)) --blackbox fakeram_256x128_core \
	  --findings $(dir $@)findings.txt -o $@ $(MUTANT_SLICE_RTL) $(MUTANT_ENV) $(MUTANT_VIEW) > $(dir $@)ref.log 2>&1 || { tail -20 $(dir $@)ref.log; exit 1; }

# the unmutated top with its slices, and the unmutated levels as cells
$(MUTANT_BUILD)/ref-top/ref.v: $(MUTANT_TOP_RTL)
	mkdir -p $(dir $@)
	gatesyn ref --top rbe_top $(foreach lib,$(SYNTH_SS_LIBS) $(MUTANT_SLICE_MACRO) $(MUTANT_TOP_MACROS),--lib $(lib)) \
	  --findings $(dir $@)findings.txt -o $@ $(MUTANT_TOP_RTL) > $(dir $@)ref.log 2>&1 || { tail -20 $(dir $@)ref.log; exit 1; }

$(MUTANT_BUILD)/top/netlist.v: $(MUTANT_TOP_RTL)
	$(call synthesize,rbe_top,$(MUTANT_BUILD)/top/synth,$(MUTANT_TOP_RTL),constraints/rbe_top_func.sdc,$(MUTANT_TOP_MACROS),,rbe_slice,u_read_issue.rdreq_*)
	cp $(MUTANT_BUILD)/top/synth/netlist.v $@

$(MUTANT_BUILD)/slice/netlist.v: $(MUTANT_SLICE_RTL)
	$(call synthesize,rbe_slice,$(MUTANT_BUILD)/slice/synth,$(MUTANT_SLICE_RTL),constraints/rbe_slice_func.sdc,$(MUTANT_SLICE_MACRO),,,)
	cp $(MUTANT_BUILD)/slice/synth/netlist.v $@

# One top case with the mutation in slice K alone, which gets a copy of the slice of its own
mutant-proof-top-u_slice%: $(MUTANT_BUILD)/ref-top/ref.v $(MUTANT_BUILD)/top/netlist.v $(MUTANT_BUILD)/slice/netlist.v FORCE
	$(eval case := $(MUTANT_BUILD)/top-u_slice$*)
	$(eval instance := u_slice$(firstword $(subst ., ,$*)))
	$(eval file := rtl/$(word 2,$(subst ., ,$*)).sv)
	$(if $(filter $(file),$(MUTANT_SLICE_RTL)),,$(error $*: $(file) is not a source of the slice))
	rm -rf $(case) && mkdir -p $(case)/rtl $(case)/work/in
	cp $(MUTANT_SLICE_RTL) $(case)/rtl/
	sed -f $(MUTANT_CASES)/top/u_slice$*.sed $(file) > $(case)/$(file)
	! cmp -s $(file) $(case)/$(file)
	diff $(file) $(case)/$(file) > $(case)/mutation.diff || true
	$(call synthesize,rbe_slice,$(case)/synth,$(addprefix $(case)/,$(MUTANT_SLICE_RTL)),constraints/rbe_slice_func.sdc,$(MUTANT_SLICE_MACRO),,,)
	{ sed 's/^  rbe_slice $(instance) ($$/  rbe_slice_mutant $(instance) (/' $(MUTANT_BUILD)/top/netlist.v; \
	  cat $(MUTANT_BUILD)/slice/netlist.v; \
	  sed 's/^module rbe_slice(/module rbe_slice_mutant(/' $(case)/synth/netlist.v; } > $(case)/work/in/net.v
	grep -q '^  rbe_slice_mutant $(instance) ($$' $(case)/work/in/net.v
	cp $(MUTANT_BUILD)/ref-top/ref.v $(MUTANT_BUILD)/ref-top/ref.v.boxes $(case)/work/in/
	$(call mutant_job,$(case)/work,$(SYNTH_SS_LIBS) $(MUTANT_SLICE_MACRO) $(MUTANT_TOP_MACROS),core_clk reg_clk,core_rst_n reg_rst_n)

# One top case with the mutation in the top's own logic
mutant-proof-top-%: $(MUTANT_BUILD)/ref-top/ref.v $(MUTANT_BUILD)/slice/netlist.v FORCE
	$(eval case := $(MUTANT_BUILD)/top-$*)
	$(eval file := rtl/$(call mutant_module,$*).sv)
	$(if $(filter $(file),$(MUTANT_TOP_RTL)),,$(error $*: $(file) is not a source of the top))
	rm -rf $(case) && mkdir -p $(case)/rtl $(case)/work/in
	cp $(MUTANT_TOP_RTL) $(case)/rtl/
	sed -f $(MUTANT_CASES)/top/$*.sed $(file) > $(case)/$(file)
	! cmp -s $(file) $(case)/$(file)
	diff $(file) $(case)/$(file) > $(case)/mutation.diff || true
	$(call synthesize,rbe_top,$(case)/synth,$(addprefix $(case)/,$(MUTANT_TOP_RTL)),constraints/rbe_top_func.sdc,$(MUTANT_TOP_MACROS),,rbe_slice,u_read_issue.rdreq_*)
	cat $(case)/synth/netlist.v $(MUTANT_BUILD)/slice/netlist.v > $(case)/work/in/net.v
	cp $(MUTANT_BUILD)/ref-top/ref.v $(MUTANT_BUILD)/ref-top/ref.v.boxes $(case)/work/in/
	$(call mutant_job,$(case)/work,$(SYNTH_SS_LIBS) $(MUTANT_SLICE_MACRO) $(MUTANT_TOP_MACROS),core_clk reg_clk,core_rst_n reg_rst_n)

# One slice case
.SECONDEXPANSION:
mutant-proof-%: $(MUTANT_BUILD)/env/netlist.v $(MUTANT_BUILD)/ref-$$(call mutant_kind,$$*)/ref.v \
                $$(if $$(filter view,$$(call mutant_kind,$$*)),$(MUTANT_BUILD)/view/netlist.v) FORCE
	$(eval case := $(MUTANT_BUILD)/$*)
	$(eval file := rtl/$(call mutant_module,$*).sv)
	$(eval kind := $(call mutant_kind,$*))
	$(if $(filter $(file),$(MUTANT_SLICE_RTL)),,$(error $*: $(file) is not a source of the slice))
	rm -rf $(case) && mkdir -p $(case)/rtl $(case)/work/in
	cp $(MUTANT_SLICE_RTL) $(case)/rtl/
	sed -f $(MUTANT_CASES)/$*.sed $(file) > $(case)/$(file)
	! cmp -s $(file) $(case)/$(file)
	diff $(file) $(case)/$(file) > $(case)/mutation.diff || true
	$(call synthesize,rbe_slice,$(case)/synth,$(addprefix $(case)/,$(MUTANT_SLICE_RTL)),constraints/rbe_slice_func.sdc,$(MUTANT_SLICE_MACRO),,,)
	cp $(MUTANT_BUILD)/ref-$(kind)/ref.v $(MUTANT_BUILD)/ref-$(kind)/ref.v.boxes $(case)/work/in/
	cat $(MUTANT_BUILD)/env/netlist.v $(case)/synth/netlist.v $(if $(filter view,$(kind)),$(MUTANT_BUILD)/view/netlist.v) > $(case)/work/in/net.v
	$(call mutant_job,$(case)/work,$(call mutant_libs,$(kind)),core_clk,core_rst_n)

# One slice case by induction: the unmutated slice in its environment beside a copy with the
# mutation, whose modules take the prefix mutant_. The registers behind the slice's clock gate
# take its enable, registers compared always are merged with their twins under a check of their
# next values, and the invariants are proved with the outputs, base and step, from a first cycle
# of reset. The base case needs one step only, since the step starts from that reset too. The
# undefined bits that Yosys leaves in unused mux inputs read as 0 in both copies.
mutant-induction-%: FORCE
	$(eval case := $(MUTANT_BUILD)/induction-$*)
	$(eval file := rtl/$(call mutant_module,$*).sv)
	$(if $(filter $(file),$(MUTANT_SLICE_RTL)),,$(error $*: $(file) is not a source of the slice))
	rm -rf $(case) && mkdir -p $(case)/mutant
	for source in $(MUTANT_SLICE_RTL); do sed 's/\brbe_/mutant_rbe_/g' $$source > $(case)/mutant/$$(basename $$source); done
	sed -f $(MUTANT_CASES)/$*.sed $(file) | sed 's/\brbe_/mutant_rbe_/g' > $(case)/mutant/$(notdir $(file))
	! sed 's/\brbe_/mutant_rbe_/g' $(file) | cmp -s - $(case)/mutant/$(notdir $(file))
	yosys -q -l $(case)/read.log -p "read_slang --top rbe_slice_miter $(addprefix -D,$(MUTANT_INDUCTION_DEFINES_$*)) -I$(MUTANT_CASES) \
	  $(MUTANT_SLICE_RTL) $(addprefix $(case)/mutant/,$(notdir $(MUTANT_SLICE_RTL))) $(MUTANT_ENV) \
	  $(MUTANT_CASES)/proof_cells.sv $(MUTANT_CASES)/rbe_slice_miter.sv; \
	  hierarchy -top rbe_slice_miter; proc; flatten; memory -nordff; opt_clean; \
	  chformal -remove c:u_env.* c:u_mutant.*; write_rtlil $(case)/read.il" > /dev/null
	python3 $(MUTANT_CASES)/prepare_miter.py $(case)/read.il $(case)/miter.il $(MUTANT_CASES)/rbe_slice_invariants.svh \
	  $(MUTANT_INDUCTION_DEFINES_$*)
	printf '%s\n' '[options]' 'mode prove' 'depth 1' 'timeout $(MUTANT_INDUCTION_WALL_S)' '' \
	  '[engines]' 'smtbmc yices' '' \
	  '[script]' 'read_rtlil miter.il' 'hierarchy -top rbe_slice_miter' 'setundef -zero' \
	  'prep -top rbe_slice_miter' '' '[files]' 'miter.il' > $(case)/proof.sby
	cd $(case) && sby -f proof.sby > proof.log 2>&1; status=$$?; echo $$status > status; \
	  grep -E 'Assert failed|summary|DONE' proof.log | tail -6; exit $$status
