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
# Each step runs whatever the steps before it gave, and its output goes to
# a log of its own. The summary lists every step, and the target fails
# once all have run if any of them failed. Each sign-off run has its own
# folder, and the top's levels check is pointed at its slice's run there,
# which must have judged the same GDS. The changed top's configuration
# names its slice's run itself.
SIGNOFF_ALL ?= $(BUILD)/signoff-all
SIGNOFF_CORES ?= $(THREADS)

# $(1) step name, $(2) command
define signoff_step
	@echo "signoff: running $(1)"; \
	mkdir -p $(SIGNOFF_ALL)/logs; \
	start=$$(date +%s); \
	if $(2) > $(SIGNOFF_ALL)/logs/$(1).log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	minutes=$$(( ($$(date +%s) - start + 30) / 60 )); \
	line=$$(grep -h '^SIGNOFF' $(SIGNOFF_ALL)/logs/$(1).log | tail -n 1); \
	printf '%-18s %-4s %4d min  %s\n' $(1) $$verdict $$minutes "$$line" | tee -a $(SIGNOFF_ALL)/summary.txt
endef

signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_ALL)/$(1)

# The frozen design's sign-off and the saturation change's run side by
# side once both levels are laid out, since each top run waits only for
# its own slice's run. One after the other they took about two hours.
.PHONY: signoff-frozen signoff-eco signoff-lanes

signoff-frozen:
	$(call signoff_step,slice-signoff,$(call signoff_run,mlp_slice))
	$(call signoff_step,engine-signoff,$(call signoff_run,mlp_engine) -D slice_report=$(SIGNOFF_ALL)/mlp_slice/report.json)

signoff-eco:
	$(call signoff_step,eco-slice,$(MAKE) eco-slice)
	$(call signoff_step,eco-slice-signoff,$(call signoff_run,mlp_slice_eco))
	$(call signoff_step,eco-engine,$(MAKE) eco-engine)
	$(call signoff_step,eco-engine-signoff,$(call signoff_run,mlp_engine_eco))

signoff-lanes: signoff-frozen signoff-eco

signoff:
	@rm -rf $(SIGNOFF_ALL)/logs $(SIGNOFF_ALL)/summary.txt
	$(call signoff_step,slice-layout,$(MAKE) slice-final)
	$(call signoff_step,engine-layout,$(MAKE) engine-final)
	@$(MAKE) -j 2 signoff-lanes
	$(call signoff_step,equivalence,$(MAKE) equivalence)
	$(call signoff_step,scan-shift,$(MAKE) scan-shift)
	$(call signoff_step,reset-xcheck,$(MAKE) reset-xcheck)
	$(call signoff_step,flat-timing,$(MAKE) flat-timing)
	$(call signoff_step,flow-checks,$(MAKE) flow-checks)
	$(call signoff_step,views,$(MAKE) views)
	$(call signoff_step,eco-views,$(MAKE) views-eco)
	@echo "signoff: summary in $(SIGNOFF_ALL)/summary.txt"
	@cat $(SIGNOFF_ALL)/summary.txt
	@! grep -q '^[^ ]* *FAIL ' $(SIGNOFF_ALL)/summary.txt
