# Drain age rule (ECO revision): the patched sources, the sign-off of their
# function, the frozen RTL under the patched bench, and the bench's own fault

ECO_SOURCE = $(BUILD)/eco/src
ECO_FROZEN = $(BUILD)/eco/frozen
ECO_FAULT = $(BUILD)/eco/fault
ECO_RTL_PATCH = eco/age_rule_rtl.patch
ECO_BENCH_PATCH = eco/age_rule_bench.patch
ECO_SIGNOFF = signoff run signoff/rbe_slice_eco.toml -j 3

.PHONY: eco-src eco-frozen-src ci-eco eco-function eco-frozen-bench eco-fault eco-model

# A fresh copy of the sources with the patches applied. A patch that needs
# fuzz or leaves a rejected hunk stops the target.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)/tests
	cp -r rtl tb model designs constraints $(1)/
	cp -r tests/cases $(1)/tests/
	for patch in $(2); do \
	  patch -d $(1) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch \
	    || { echo "eco: $$patch does not apply cleanly"; exit 1; }; \
	done
endef

# The design file and sign-off configuration name the copy under
# build/eco/src. Another copy gets both with its own folder, and $(2) edits
# them further.
define eco_retarget
	sed -i -e 's#$(ECO_SOURCE)/#$(1)/#g' $(2) $(1)/designs/rbe_slice_eco.json
	sed -e 's#$(ECO_SOURCE)/#$(1)/#g' $(2) signoff/rbe_slice_eco.toml > $(1)/rbe_slice_eco.toml
endef

eco-src:
	$(call eco_copy,$(ECO_SOURCE),$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH))

# The frozen RTL with the patched bench, which then checks the frozen rule
eco-frozen-src:
	$(call eco_copy,$(ECO_FROZEN),$(ECO_BENCH_PATCH))
	$(call eco_retarget,$(ECO_FROZEN),-e '/RBE_AGE_RULE/d')

# CI: both benches on the patched RTL, the directed runs of the slice bench
# inside coverage
ci-eco: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff/rbe_slice_eco.ci

eco-function: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/rbe_slice_eco.fn

eco-frozen-bench: eco-frozen-src
	signoff run $(ECO_FROZEN)/rbe_slice_eco.toml -j 3 --only design,bench,coverage \
	  --out $(BUILD)/signoff/rbe_slice_eco.frozen

# The directed runs, shown to fail on each fault of eco/faults: the age rule
# one loss early in every bank, and the two mutants of the rule that survive
# the top's bench, each in its one bank (the top's bench sees the slices at
# the top's ports alone, where the rule's cycle is not observable)
ECO_FAULTS = $(basename $(notdir $(wildcard eco/faults/*.patch)))

eco-fault: $(addprefix eco-fault-,$(ECO_FAULTS))

eco-fault-%:
	$(call eco_copy,$(ECO_FAULT)/$*,$(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) eco/faults/$*.patch)
	$(call eco_retarget,$(ECO_FAULT)/$*,)
	if signoff run $(ECO_FAULT)/$*/rbe_slice_eco.toml -j 3 --only coverage --out $(BUILD)/signoff/rbe_slice_eco.fault.$* \
	  > $(ECO_FAULT)/$*/signoff.log 2>&1; then \
	  echo "eco: the directed runs passed the fault $*"; exit 1; fi
	grep -H -m1 'BENCH FAIL age_' $(BUILD)/signoff/rbe_slice_eco.fault.$*/coverage/*/test=age_*.log

# The patched reference model, its tests and the throughput estimate with the
# rule, and the pipeline model checked with its seeded faults. Outside CI.
eco-model: eco-src
	cd $(ECO_SOURCE) && python3 model/test_ref.py
	cd $(ECO_SOURCE) && python3 model/rbe_perf.py
	$(MAKE) -C $(ECO_SOURCE) -f model/model.mk MODEL_BUILD=model_check model model-faults
