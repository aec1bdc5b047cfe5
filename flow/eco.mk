# Saturation change on the signed-off slice

ECO_SLICE_DIR ?= $(BUILD)/mlp_slice_eco
ECO_SLICE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL))

.PHONY: eco-slice eco-slice-synth eco-slice-layout eco-slice-views eco-engine

$(ECO_SLICE_RTL): $(ECO_SRC)/patched ;

# Synthesis of the patched slice
# The settings are the slice's own, so that registers keep their names.
$(ECO_SLICE_DIR)/synth.inputs: $(ECO_SLICE_RTL) $(SLICE_SDC) $(TOOL_FILES) flow/lib/platform.tcl FORCE
	$(stamp)

$(ECO_SLICE_DIR)/synth.v: export DESIGN = mlp_slice
$(ECO_SLICE_DIR)/synth.v: export SYNTH_RTL = $(ECO_SLICE_RTL)
$(ECO_SLICE_DIR)/synth.v: export SYNTH_SDC = flow/mlp_slice/func.sdc
$(ECO_SLICE_DIR)/synth.v: export SYNTH_KEEP = $(SLICE_UNITS)
$(ECO_SLICE_DIR)/synth.v: export SYNTH_BLACKBOX =
$(ECO_SLICE_DIR)/synth.v: export SYNTH_EXTRA_LIBS =
$(ECO_SLICE_DIR)/synth.v: $(ECO_SLICE_DIR)/synth.inputs
	@echo "synthesizing the patched mlp_slice"
	@mkdir -p $(ECO_SLICE_DIR)/logs
	$(call synthesize,$@,$(ECO_SLICE_DIR)/synth,$(ECO_SLICE_DIR)/logs/synth.log)

eco-slice-synth: $(ECO_SLICE_DIR)/synth.v

# Cones of the patched netlist
# The cones behind each store's write data pins, back to the registers,
# are listed by the names of their registers and macro pins.
ECO_SLICE_RUN = env BUILD_DIR=$(ECO_SLICE_DIR) NETLIST=$(ECO_SLICE_DIR)/synth.v
ECO_SLICE_FLOW = flow/lib/eco.tcl $(SLICE_FLOW)

$(ECO_SLICE_DIR)/cones.inputs: $(ECO_SLICE_DIR)/synth.v flow/mlp_slice/saturate_cones.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(ECO_SLICE_DIR)/cones.tsv: $(ECO_SLICE_DIR)/cones.inputs
	@echo "listing the write cones of the patched mlp_slice"
	$(ECO_SLICE_RUN) CONES_FILE=$@ $(call place_and_route,flow/mlp_slice/saturate_cones.tcl,$(ECO_SLICE_DIR)/logs/cones.log)

# Change of the signed-off layout
# The cones go into the signed-off database, which is routed again where
# the change reached.
$(ECO_SLICE_DIR)/saturate.inputs: $(SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/cones.tsv flow/mlp_slice/saturate_eco.tcl $(ECO_SLICE_FLOW) FORCE
	$(stamp)

$(ECO_SLICE_DIR)/saturate.odb: $(ECO_SLICE_DIR)/saturate.inputs
	@echo "changing the signed-off mlp_slice"
	$(ECO_SLICE_RUN) ECO_START=$(SLICE_DIR)/final CONES_FILE=$(ECO_SLICE_DIR)/cones.tsv \
	  $(call place_and_route,flow/mlp_slice/saturate_eco.tcl,$(ECO_SLICE_DIR)/logs/saturate.log)

# Repair and final checks of the changed layout
$(ECO_SLICE_DIR)/final.inputs: $(ECO_SLICE_DIR)/saturate.odb flow/mlp_slice/saturate_final.tcl $(ECO_SLICE_FLOW) FORCE
	$(stamp)

$(ECO_SLICE_DIR)/final.odb: $(ECO_SLICE_DIR)/final.inputs
	@echo "repairing the changed mlp_slice"
	$(ECO_SLICE_RUN) $(call place_and_route,flow/mlp_slice/saturate_final.tcl,$(ECO_SLICE_DIR)/logs/final.log)

$(ECO_SLICE_DIR)/gds.inputs: $(ECO_SLICE_DIR)/final.odb flow/lib/gds.py FORCE
	$(stamp)

$(ECO_SLICE_DIR)/final.gds: $(ECO_SLICE_DIR)/gds.inputs
	@echo "streaming the changed mlp_slice"
	$(call stream,mlp_slice,$(ECO_SLICE_DIR)/final.def,$@,,,$(ECO_SLICE_DIR)/logs/stream.log)

eco-slice-layout: $(ECO_SLICE_DIR)/final.odb $(ECO_SLICE_DIR)/final.gds

# Views of the changed slice for the top
# As for the signed-off slice, each corner is written in a session of its own.
ECO_SLICE_VIEWS = $(patsubst $(SLICE_DIR)/%,$(ECO_SLICE_DIR)/%,$(SLICE_VIEWS))

$(ECO_SLICE_DIR)/views.inputs: $(ECO_SLICE_DIR)/final.odb flow/mlp_slice/abstract.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(ECO_SLICE_DIR)/views/mlp_slice.lef: $(ECO_SLICE_DIR)/views.inputs
	@echo "writing the changed mlp_slice views"
	@mkdir -p $(ECO_SLICE_DIR)/views
	$(ECO_SLICE_RUN) VIEW_STAGE=final VIEW=abstract $(call place_and_route,flow/mlp_slice/abstract.tcl,$(ECO_SLICE_DIR)/logs/abstract.log)
	$(ECO_SLICE_RUN) VIEW_STAGE=final VIEW=slow $(call place_and_route,flow/mlp_slice/abstract.tcl,$(ECO_SLICE_DIR)/logs/view_slow.log)
	$(ECO_SLICE_RUN) VIEW_STAGE=final VIEW=typical $(call place_and_route,flow/mlp_slice/abstract.tcl,$(ECO_SLICE_DIR)/logs/view_typical.log)
	$(ECO_SLICE_RUN) VIEW_STAGE=final VIEW=fast $(call place_and_route,flow/mlp_slice/abstract.tcl,$(ECO_SLICE_DIR)/logs/view_fast.log)

$(filter %.lib,$(ECO_SLICE_VIEWS)): $(ECO_SLICE_DIR)/views/mlp_slice.lef

eco-slice-views: $(ECO_SLICE_VIEWS)
eco-slice: eco-slice-layout eco-slice-views

# Top with the changed slices
# The top keeps its final layout as long as the changed slice's abstract
# equals the one that the top was laid out with, since its pins, outline
# and obstructions are then the same. Its timing reads the changed
# slice's Liberty views. The top's final files are copied beside the
# merged GDS by their DEF alone, which no rule makes, so that nothing
# here lays the top out again.
ECO_ENGINE_DIR ?= $(BUILD)/mlp_engine_eco

$(ECO_ENGINE_DIR)/abstract.same: $(ECO_SLICE_DIR)/views/mlp_slice.lef $(SLICE_DIR)/views/mlp_slice.lef
	@mkdir -p $(ECO_ENGINE_DIR)
	@cmp -s $^ || { echo "the changed slice's abstract differs from $(SLICE_DIR)/views/mlp_slice.lef, so the top must be laid out again"; exit 1; }
	@echo "the changed slice keeps the abstract that the top was laid out with"
	@touch $@

$(ECO_ENGINE_DIR)/final.def: $(ENGINE_DIR)/final.def $(ECO_ENGINE_DIR)/abstract.same
	@echo "taking the top's final layout from $(ENGINE_DIR)"
	cp $(ENGINE_DIR)/synth.v $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.v $(ENGINE_DIR)/final.spef $(ECO_ENGINE_DIR)/
	cp $< $@

$(ECO_ENGINE_DIR)/gds.inputs: $(ECO_ENGINE_DIR)/final.def $(ECO_SLICE_DIR)/final.gds $(ECO_SLICE_DIR)/views/mlp_slice.lef flow/lib/gds.py FORCE
	$(stamp)

$(ECO_ENGINE_DIR)/final.gds: $(ECO_ENGINE_DIR)/gds.inputs
	@echo "streaming mlp_engine with the changed slices"
	@mkdir -p $(ECO_ENGINE_DIR)/logs
	$(call stream,mlp_engine,$(ECO_ENGINE_DIR)/final.def,$@,$(ECO_SLICE_DIR)/views/mlp_slice.lef,$(ECO_SLICE_DIR)/final.gds,$(ECO_ENGINE_DIR)/logs/stream.log)

eco-engine: $(ECO_ENGINE_DIR)/final.gds $(ECO_SLICE_VIEWS)

# Checks of the change
# The changed netlist is proved against the patched sources, and the
# untouched cells must keep their places. The share check must also fail
# on a copy of the layout with one cell in sixteen moved or turned over,
# which shows that it can.
ECO_CHECKS_DIR = $(ECO_SLICE_DIR)/checks
ECO_CHANGES = $(ECO_SLICE_DIR)/reports/saturate_cells.tsv $(ECO_SLICE_DIR)/reports/final_cells.tsv
PLACEMENT_SHARE = python3 flow/checks/placement_share.py --before $(SLICE_DIR)/final.def $(addprefix --changes ,$(ECO_CHANGES))

.PHONY: eco-checks eco-equivalence eco-placement-share

eco-equivalence: $(ECO_SLICE_DIR)/final.odb
	CHECKS_DIR=$(ECO_CHECKS_DIR) tools/equivalence.sh mlp_slice $(ECO_SLICE_DIR)/final.v $(ECO_SLICE_DIR)/synth/stages $(ECO_SRC)/rtl

eco-placement-share: $(ECO_SLICE_DIR)/final.odb
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PLACEMENT_SHARE) --after $(ECO_SLICE_DIR)/final.def
	python3 tests/cases/move_cells.py $(ECO_SLICE_DIR)/final.def $(ECO_CHECKS_DIR)/moved.def
	@$(PLACEMENT_SHARE) --after $(ECO_CHECKS_DIR)/moved.def | tee $(ECO_CHECKS_DIR)/moved.log; \
	grep -q 'placement share: FAIL' $(ECO_CHECKS_DIR)/moved.log || { echo "eco-checks: the share check passed the moved cells"; exit 1; }; \
	echo "eco-checks: the share check failed on the moved cells"

# The changed top's own layout must be the frozen top's final layout, byte
# for byte; the check must also fail on a copy with cells moved. It stands
# in for the sign-off's [frozen] check of the changed top, which refuses a
# start equal to the final layout (signoff/pending).
.PHONY: eco-top-frozen
eco-top-frozen: $(ECO_ENGINE_DIR)/final.def
	@mkdir -p $(ECO_CHECKS_DIR)
	@cmp $(ENGINE_DIR)/final.def $(ECO_ENGINE_DIR)/final.def && \
	  echo "eco-top-frozen: pass, $(ECO_ENGINE_DIR)/final.def equals $(ENGINE_DIR)/final.def" || \
	  { echo "eco-top-frozen: FAIL, the changed top's layout differs from $(ENGINE_DIR)/final.def"; exit 1; }
	@python3 tests/cases/move_cells.py $(ECO_ENGINE_DIR)/final.def $(ECO_CHECKS_DIR)/top_moved.def > /dev/null
	@if cmp -s $(ENGINE_DIR)/final.def $(ECO_CHECKS_DIR)/top_moved.def; then \
	  echo "eco-top-frozen: the check passed a copy with cells moved"; exit 1; \
	else echo "eco-top-frozen: the check fails on a copy with cells moved"; fi

eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory eco-placement-share || status=1; \
	$(MAKE) --no-print-directory eco-top-frozen || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	exit $$status

# Print the cells that the change removed, for the [frozen] table's except list
# The sign-off names cells without the database's escapes.
.PHONY: eco-frozen-except
eco-frozen-except:
	@awk -F'\t' '$$1 == "removed" { gsub(/\\/, "", $$2); names[count++] = "\"" $$2 "\"" } \
	  END { for (i = 0; i < count; i += 5) { line = "  "; \
	    for (j = i; j < i + 5 && j < count; j++) line = line names[j] ", "; sub(/ $$/, "", line); print line } }' $(ECO_CHANGES)

# Run table rows of the change, one for each stage
# The rows go into a copy of the table first, so that the second row is
# not marked dirty by the first.
.PHONY: record-eco
record-eco:
	@cp runs/runs.csv $(ECO_SLICE_DIR)/runs.csv
	tclsh flow/lib/record.tcl $(ECO_SLICE_DIR)/runs.csv mlp_slice_eco $(ECO_SLICE_DIR)/saturate.metrics
	tclsh flow/lib/record.tcl $(ECO_SLICE_DIR)/runs.csv mlp_slice_eco $(ECO_SLICE_DIR)/final.metrics
	cp $(ECO_SLICE_DIR)/runs.csv runs/runs.csv
