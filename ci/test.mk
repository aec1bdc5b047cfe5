# Tests and sign-off runs

SIGNOFF ?= signoff
CI_DIR ?= $(BUILD)/ci

.PHONY: test test-model test-function test-lanes test-layout test-checks test-early signoff

test: test-model test-function test-lanes test-layout test-checks test-early

# Run the reference model's self-tests
test-model:
	python3 model/test_mxarith.py
	python3 model/test_engine.py

# Run the testbench and mutants as sign-off judges them
test-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/mlp_engine.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/mlp_engine-function
	$(SIGNOFF) run signoff/mlp_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_DIR)/mlp_slice-function

# Lint, elaborate and run the engine with two-lane slices
test-lanes:
	$(MAKE) lanes

# Lay out both levels to their final stage
test-layout:
	$(MAKE) slice-final
	$(MAKE) engine-final

# Hold the layouts to the floorplan, scan and flow targets
test-checks: test-layout
	$(MAKE) flow-checks
	$(MAKE) equivalence
	$(MAKE) scan-shift
	$(MAKE) reset-xcheck
	$(MAKE) flat-timing THREADS=4

# Judge each level's constraints and taps on its placed layout
test-early: test-layout
	$(SIGNOFF) run signoff/mlp_slice.toml --early $(SLICE_DIR)/place.def --out $(CI_DIR)/mlp_slice-early
	$(SIGNOFF) run signoff/mlp_engine.toml --early $(ENGINE_DIR)/place.def --out $(CI_DIR)/mlp_engine-early

# Sign off every level from a clean build
signoff: slice-final engine-final
	$(SIGNOFF) run signoff/mlp_slice.toml
	$(SIGNOFF) run signoff/mlp_engine.toml
	$(MAKE) equivalence
	$(MAKE) scan-shift
	$(MAKE) reset-xcheck
