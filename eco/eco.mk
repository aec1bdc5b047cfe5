# Partial-sum saturation change

ECO_SRC ?= $(BUILD)/eco/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))

.PHONY: eco-sources

# Apply the patches to a copy of the frozen sources
# The frozen files stay as they are, so that make still rebuilds the
# signed-off databases from them.
$(ECO_SRC)/patched.inputs: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv tb/units/*.sv model/*.py sim/macros/*.sv) FORCE
	$(stamp)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.inputs
	@echo "applying $(words $(ECO_PATCHES)) patches to a copy of the sources"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/sim
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model sim $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

eco-sources: $(ECO_SRC)/patched

# Tests of the saturation change
# The model runs with the saturating rule, and the new bench runs on the
# patched copy. Each saturation case then runs alone on a copy with the
# test patches but the frozen store, where every case except nan must fail
# on a wrong sum, since nan gives the same sums under both rules.
ECO_SIMULATOR ?= verilator
ECO_FROZEN_SRC ?= $(BUILD)/eco/frozen_store
ECO_TEST_PATCHES = $(shell grep -L '^+++ b/rtl/' $(ECO_PATCHES))
SATURATION_CASES = overflow_positive overflow_negative infinite_product saturated_then_opposite
comma := ,
FROZEN_CASE_RUNS = $(foreach case,$(SATURATION_CASES),saturate$(comma)saturate_case=$(case))

.PHONY: eco-test

$(ECO_FROZEN_SRC)/patched: $(ECO_SRC)/patched.inputs
	@echo "applying $(words $(ECO_TEST_PATCHES)) test patches to a copy of the frozen sources"
	@rm -rf $(ECO_FROZEN_SRC)/rtl $(ECO_FROZEN_SRC)/tb $(ECO_FROZEN_SRC)/model $(ECO_FROZEN_SRC)/sim
	@mkdir -p $(ECO_FROZEN_SRC)
	@cp -r rtl tb model sim $(ECO_FROZEN_SRC)/
	@for patch in $(ECO_TEST_PATCHES); do patch -s -p1 -d $(ECO_FROZEN_SRC) < $$patch || exit 1; done
	@touch $@

eco-test: $(ECO_SRC)/patched $(ECO_FROZEN_SRC)/patched
	python3 model/test_mxarith.py --saturate
	python3 model/test_engine.py --saturate
	tools/bench_sources.sh $(ECO_SIMULATOR) $(ECO_SRC) mlp_slice_pins_tb saturate
	tools/bench_sources.sh $(ECO_SIMULATOR) $(ECO_SRC) mlp_engine_tb saturate workload
	@grep -h FIGURE $(BUILD)/eco/bench/$(notdir $(ECO_SRC))/$(ECO_SIMULATOR)/mlp_engine_tb/workload.log
	@status=0; \
	for top in mlp_slice_pins_tb mlp_engine_tb; do \
	  tools/bench_sources.sh $(ECO_SIMULATOR) $(ECO_FROZEN_SRC) $$top $(FROZEN_CASE_RUNS) | tee $(ECO_FROZEN_SRC)/$$top.txt; \
	  wrong=$$(grep -c 'FAIL .*expected' $(ECO_FROZEN_SRC)/$$top.txt); \
	  if [ "$$wrong" -ne $(words $(SATURATION_CASES)) ]; then \
	    echo "eco-test: only $$wrong of $(words $(SATURATION_CASES)) cases failed on a wrong sum at $$top on the frozen store"; \
	    status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "eco-test: every case but nan fails on the frozen store"; \
	exit $$status
