# Grimstad-MLP implementation

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_LIB = flow/lib

BUILD ?= build
SLICE_DIR ?= $(BUILD)/mlp_slice
ENGINE_DIR ?= $(BUILD)/mlp_engine
RTL ?= $(sort $(wildcard rtl/*.sv))
ABSTRACT_STAGE ?= final
PICTURE_WIDTH ?= 800

# Slice units kept as modules, so that their cells carry the unit's path
SLICE_UNITS ?= dot_lane psum_store silu_epilogue

# The slice's own sources, as its design file lists them, so that edits to
# the top leave the slice's stages alone
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mlp_slice.json"))["files"]))')

FLOW_COMMON = flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/report.tcl flow/lib/scan.tcl $(TOOL_FILES)
# Spare cells: the plan and the stage's library, read by both levels
SPARE_FLOW = flow/spares/plan.tsv flow/lib/spares.tcl
SLICE_SDC = flow/mlp_slice/func.sdc flow/mlp_slice/shift.sdc
ENGINE_SDC = flow/mlp_engine/func.sdc flow/mlp_engine/shift.sdc

# Content stamps
# A stage reruns only when the content of its inputs changes. Its stamp
# lists their checksums and is rewritten only when the list differs, so
# the stamp's date moves only then.
define stamp
	@mkdir -p $(dir $@)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE all slice engine checks flow-checks pictures record record-slice record-engine clean-slice clean-engine
.PHONY: $(foreach level,slice engine,$(foreach stage,synth floorplan pdn place spares cts route eco final views,$(level)-$(stage)))

.DELETE_ON_ERROR:

all: slice engine

# Slice synthesis
$(SLICE_DIR)/synth.inputs: $(SLICE_RTL) $(SLICE_SDC) $(TOOL_FILES) flow/lib/platform.tcl FORCE
	$(stamp)

$(SLICE_DIR)/synth.v: export DESIGN = mlp_slice
$(SLICE_DIR)/synth.v: export SYNTH_RTL = $(SLICE_RTL)
$(SLICE_DIR)/synth.v: export SYNTH_SDC = flow/mlp_slice/func.sdc
$(SLICE_DIR)/synth.v: export SYNTH_KEEP = $(SLICE_UNITS)
$(SLICE_DIR)/synth.v: export SYNTH_BLACKBOX =
$(SLICE_DIR)/synth.v: export SYNTH_EXTRA_LIBS =
$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.inputs
	@echo "synthesizing mlp_slice"
	@mkdir -p $(SLICE_DIR)/logs
	$(call synthesize,$@,$(SLICE_DIR)/synth,$(SLICE_DIR)/logs/synth.log)

slice-synth: $(SLICE_DIR)/synth.v

# Slice layout stages
# Each stage reads the one before it and writes its .odb, .def and .v.
SLICE_RUN = env BUILD_DIR=$(SLICE_DIR) NETLIST=$(SLICE_DIR)/synth.v
SLICE_FLOW = flow/mlp_slice/setup.tcl $(SLICE_SDC) $(FLOW_COMMON)

$(SLICE_DIR)/floorplan.inputs: $(SLICE_DIR)/synth.v flow/mlp_slice/floorplan.tcl $(SLICE_FLOW) FORCE
	$(stamp)
$(SLICE_DIR)/pdn.inputs: $(SLICE_DIR)/floorplan.odb flow/mlp_slice/pdn.tcl $(SLICE_FLOW) FORCE
	$(stamp)
$(SLICE_DIR)/place.inputs: $(SLICE_DIR)/pdn.odb flow/mlp_slice/place.tcl $(SLICE_FLOW) FORCE
	$(stamp)
$(SLICE_DIR)/spares.inputs: $(SLICE_DIR)/place.odb flow/mlp_slice/spares.tcl $(SPARE_FLOW) $(SLICE_FLOW) FORCE
	$(stamp)
$(SLICE_DIR)/cts.inputs: $(SLICE_DIR)/spares.odb flow/mlp_slice/clock.tcl $(SLICE_FLOW) FORCE
	$(stamp)
$(SLICE_DIR)/route.inputs: $(SLICE_DIR)/cts.odb flow/mlp_slice/route.tcl $(SLICE_FLOW) FORCE
	$(stamp)
$(SLICE_DIR)/eco.inputs: $(SLICE_DIR)/route.odb flow/mlp_slice/eco.tcl $(SLICE_FLOW) FORCE
	$(stamp)
$(SLICE_DIR)/final.inputs: $(SLICE_DIR)/route.odb flow/mlp_slice/final.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE_DIR)/%.odb: $(SLICE_DIR)/%.inputs
	@echo "running mlp_slice $*"
	@mkdir -p $(SLICE_DIR)/logs
	$(SLICE_RUN) $(call place_and_route,flow/mlp_slice/$(subst cts,clock,$*).tcl,$(SLICE_DIR)/logs/$*.log)

slice-floorplan slice-pdn slice-place slice-spares slice-cts slice-route slice-eco: slice-%: $(SLICE_DIR)/%.odb

# Layout streams
# The macros have no layout of their own in the platform and stay empty.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,fakeregfile_128x64 fakeram7_128x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
STREAM_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
STREAM_EMPTY = ^fake(ram7|regfile)_
# $(1) level, $(2) DEF, $(3) GDS, $(4) further LEFs, $(5) further layouts, $(6) log
define stream
	klayout -zz -rd design=$(1) -rd def_file=$(2) -rd gds_file=$(3) -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(STREAM_LEFS) $(4)" -rd cell_layouts="$(STREAM_CELLS) $(5)" -rd allow_empty='$(STREAM_EMPTY)' \
	  -r flow/lib/gds.py > $(6) 2>&1 || (tail -20 $(6); exit 1)
endef

# Each stream has a content stamp, so that a new checkout streams nothing
# again.
$(SLICE_DIR)/gds.inputs: $(SLICE_DIR)/final.odb flow/lib/gds.py FORCE
	$(stamp)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/gds.inputs
	@echo "streaming mlp_slice"
	$(call stream,mlp_slice,$(SLICE_DIR)/final.def,$@,,,$(SLICE_DIR)/logs/stream.log)


# Slice views for the top
# The top places the slice from its abstract and times it from one
# Liberty model a corner, each written in a session of its own.
SLICE_VIEWS = $(SLICE_DIR)/views/mlp_slice.lef $(SLICE_DIR)/views/mlp_slice_slow.lib \
  $(SLICE_DIR)/views/mlp_slice_typical.lib $(SLICE_DIR)/views/mlp_slice_fast.lib

$(SLICE_DIR)/views.inputs: $(SLICE_DIR)/$(ABSTRACT_STAGE).odb flow/mlp_slice/abstract.tcl $(SLICE_FLOW) FORCE
	$(stamp)

$(SLICE_DIR)/views/mlp_slice.lef: $(SLICE_DIR)/views.inputs
	@echo "writing mlp_slice views from $(ABSTRACT_STAGE)"
	@mkdir -p $(SLICE_DIR)/views
	$(SLICE_RUN) VIEW_STAGE=$(ABSTRACT_STAGE) VIEW=abstract $(call place_and_route,flow/mlp_slice/abstract.tcl,$(SLICE_DIR)/logs/abstract.log)
	$(SLICE_RUN) VIEW_STAGE=$(ABSTRACT_STAGE) VIEW=slow $(call place_and_route,flow/mlp_slice/abstract.tcl,$(SLICE_DIR)/logs/view_slow.log)
	$(SLICE_RUN) VIEW_STAGE=$(ABSTRACT_STAGE) VIEW=typical $(call place_and_route,flow/mlp_slice/abstract.tcl,$(SLICE_DIR)/logs/view_typical.log)
	$(SLICE_RUN) VIEW_STAGE=$(ABSTRACT_STAGE) VIEW=fast $(call place_and_route,flow/mlp_slice/abstract.tcl,$(SLICE_DIR)/logs/view_fast.log)

$(filter %.lib,$(SLICE_VIEWS)): $(SLICE_DIR)/views/mlp_slice.lef

slice-views: $(SLICE_VIEWS)
slice-final: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds $(SLICE_VIEWS)
slice: slice-final

# Top synthesis
# The slice is a black box here, and the top links to its views later.
$(ENGINE_DIR)/synth.inputs: $(RTL) $(ENGINE_SDC) $(TOOL_FILES) flow/lib/platform.tcl FORCE
	$(stamp)

$(ENGINE_DIR)/synth.v: export DESIGN = mlp_engine
$(ENGINE_DIR)/synth.v: export SYNTH_RTL = $(RTL)
$(ENGINE_DIR)/synth.v: export SYNTH_SDC = flow/mlp_engine/func.sdc
$(ENGINE_DIR)/synth.v: export SYNTH_KEEP =
$(ENGINE_DIR)/synth.v: export SYNTH_BLACKBOX = mlp_slice
$(ENGINE_DIR)/synth.v: export SYNTH_EXTRA_LIBS =
$(ENGINE_DIR)/synth.v: $(ENGINE_DIR)/synth.inputs
	@echo "synthesizing mlp_engine"
	@mkdir -p $(ENGINE_DIR)/logs
	$(call synthesize,$@,$(ENGINE_DIR)/synth,$(ENGINE_DIR)/logs/synth.log)

engine-synth: $(ENGINE_DIR)/synth.v

# Top layout stages
# The repair settings of the tools reach only the timing change on the
# routed layout, so that a change to them leaves the earlier stages alone.
REPAIR_HOOKS ?= tools/repair_hooks.tcl
ENGINE_RUN = env BUILD_DIR=$(ENGINE_DIR) NETLIST=$(ENGINE_DIR)/synth.v SLICE_VIEWS=$(SLICE_DIR)/views REPAIR_HOOKS=$(REPAIR_HOOKS)
ENGINE_FLOW = flow/mlp_engine/setup.tcl $(ENGINE_SDC) $(FLOW_COMMON) flow/lib/pins.tcl $(SLICE_VIEWS)

$(ENGINE_DIR)/floorplan.inputs: $(ENGINE_DIR)/synth.v $(SLICE_VIEWS) flow/mlp_engine/floorplan.tcl $(ENGINE_FLOW) FORCE
	$(stamp)
$(ENGINE_DIR)/pdn.inputs: $(ENGINE_DIR)/floorplan.odb flow/mlp_engine/pdn.tcl $(ENGINE_FLOW) FORCE
	$(stamp)
$(ENGINE_DIR)/place.inputs: $(ENGINE_DIR)/pdn.odb flow/mlp_engine/place.tcl $(ENGINE_FLOW) FORCE
	$(stamp)
$(ENGINE_DIR)/spares.inputs: $(ENGINE_DIR)/place.odb flow/mlp_engine/spares.tcl $(SPARE_FLOW) $(ENGINE_FLOW) FORCE
	$(stamp)
$(ENGINE_DIR)/cts.inputs: $(ENGINE_DIR)/spares.odb flow/mlp_engine/clock.tcl $(ENGINE_FLOW) FORCE
	$(stamp)
$(ENGINE_DIR)/route.inputs: $(ENGINE_DIR)/cts.odb flow/mlp_engine/route.tcl $(ENGINE_FLOW) FORCE
	$(stamp)
$(ENGINE_DIR)/eco.inputs: $(ENGINE_DIR)/route.odb flow/mlp_engine/eco.tcl $(REPAIR_HOOKS) $(ENGINE_FLOW) FORCE
	$(stamp)
$(ENGINE_DIR)/final.inputs: $(ENGINE_DIR)/eco.odb flow/mlp_engine/final.tcl $(ENGINE_FLOW) FORCE
	$(stamp)

$(ENGINE_DIR)/%.odb: $(ENGINE_DIR)/%.inputs
	@echo "running mlp_engine $*"
	@mkdir -p $(ENGINE_DIR)/logs
	$(ENGINE_RUN) $(call place_and_route,flow/mlp_engine/$(subst cts,clock,$*).tcl,$(ENGINE_DIR)/logs/$*.log)

engine-floorplan engine-pdn engine-place engine-spares engine-cts engine-route engine-eco: engine-%: $(ENGINE_DIR)/%.odb

$(ENGINE_DIR)/gds.inputs: $(ENGINE_DIR)/final.odb $(SLICE_DIR)/final.gds $(SLICE_DIR)/views/mlp_slice.lef flow/lib/gds.py FORCE
	$(stamp)

$(ENGINE_DIR)/final.gds: $(ENGINE_DIR)/gds.inputs
	@echo "streaming mlp_engine"
	$(call stream,mlp_engine,$(ENGINE_DIR)/final.def,$@,$(SLICE_DIR)/views/mlp_slice.lef,$(SLICE_DIR)/final.gds,$(ENGINE_DIR)/logs/stream.log)

engine-final: $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.gds

engine: engine-final

# Checks of the layouts
# The floorplan targets are held on the placed layout with its spares,
# before hold repair and the clock tree add their cells. The spare check
# must also fail on a copy of that layout with one cluster taken out. The flavour check and the flow gate
# take each level's last stage, the one whose figures were written last.
# A level that has not been placed fails, and every check runs before the
# target fails.
last_stage = $(basename $(notdir $(firstword $(shell ls -t $(1)/*.metrics 2>/dev/null) none)))

flow-checks:
	@status=0; \
	python3 flow/checks/floorplan.py --level mlp_slice --def $(SLICE_DIR)/spares.def || status=1; \
	python3 flow/checks/floorplan.py --level mlp_engine --def $(ENGINE_DIR)/spares.def --lef $(SLICE_DIR)/views/mlp_slice.lef || status=1; \
	mkdir -p $(BUILD)/checks; \
	python3 tests/cases/drop_cluster.py $(SLICE_DIR)/spares.def $(BUILD)/checks/dropped_cluster.def || status=1; \
	python3 flow/checks/spares.py --level mlp_slice --def $(BUILD)/checks/dropped_cluster.def > $(BUILD)/checks/dropped_cluster.log; \
	if grep -q '^spares: FAIL' $(BUILD)/checks/dropped_cluster.log; then echo "flow-checks: the spare check failed with one cluster taken out"; \
	else echo "flow-checks: the spare check passed with one cluster taken out"; status=1; fi; \
	$(MAKE) --no-print-directory spare-query || status=1; \
	python3 flow/checks/vt_share.py $(SLICE_DIR)/$(call last_stage,$(SLICE_DIR)).def $(ENGINE_DIR)/$(call last_stage,$(ENGINE_DIR)).def || status=1; \
	python3 flow/checks/flow_gate.py --level mlp_slice --build $(SLICE_DIR) --pending signoff/pending --pending flow/checks/pending || status=1; \
	python3 flow/checks/flow_gate.py --level mlp_engine --build $(ENGINE_DIR) --pending signoff/pending --pending flow/checks/pending || status=1; \
	exit $$status

checks: flow-checks

# The nearest-free-spare query on both final layouts, and on a broken copy
# of it that must fail
.PHONY: spare-query
spare-query:
	@mkdir -p $(BUILD)/checks
	env SPARE_LEVEL=mlp_slice SPARE_BUILD=$(SLICE_DIR) $(call place_and_route,flow/checks/spare_query.tcl,$(BUILD)/checks/spare_query_slice.log)
	@grep '^spare query' $(BUILD)/checks/spare_query_slice.log | tail -1
	env SPARE_LEVEL=mlp_engine SPARE_BUILD=$(ENGINE_DIR) $(call place_and_route,flow/checks/spare_query.tcl,$(BUILD)/checks/spare_query_engine.log)
	@grep '^spare query' $(BUILD)/checks/spare_query_engine.log | tail -1

# Pictures for the run records
PICTURE = env PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl

# The slice's cells fill its picture, which is kept narrower to stay small.
runs/mlp_slice_place.png: PICTURE_WIDTH = 540
runs/mlp_slice_place.png: $(SLICE_DIR)/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(SLICE_DIR)/place.def PICTURE_FILE=$@ PICTURE_LEFS= \
	  PICTURE_GROUPS='*lane??0??.* *lane??1??.* *lane??2??.* *lane??3??.* *u_epilogue*' $(PICTURE) > $(SLICE_DIR)/logs/picture.log 2>&1

runs/mlp_engine_place.png: $(ENGINE_DIR)/place.odb flow/lib/picture.tcl
	PICTURE_DEF=$(ENGINE_DIR)/place.def PICTURE_FILE=$@ PICTURE_LEFS=$(SLICE_DIR)/views/mlp_slice.lef \
	  PICTURE_GROUPS='u_weight_ingress.* u_activation_* u_h_buffer.* u_requantizer.* u_psum_collector.* u_scoreboard.*' $(PICTURE) > $(ENGINE_DIR)/logs/picture.log 2>&1

runs/mlp_engine_routed.png: $(ENGINE_DIR)/final.odb flow/lib/picture.tcl
	PICTURE_DEF=$(ENGINE_DIR)/final.def PICTURE_FILE=$@ PICTURE_LEFS=$(SLICE_DIR)/views/mlp_slice.lef PICTURE_LAYERS='M7' \
	  PICTURE_GROUPS='u_weight_ingress.* u_activation_* u_h_buffer.* u_requantizer.* u_psum_collector.* u_scoreboard.*' $(PICTURE) > $(ENGINE_DIR)/logs/picture_routed.log 2>&1

# The spare clusters, in the first highlight colour, over the final layouts
runs/mlp_slice_spares.png: PICTURE_WIDTH = 540
runs/mlp_slice_spares.png: $(SLICE_DIR)/final.odb flow/lib/picture.tcl
	PICTURE_DEF=$(SLICE_DIR)/final.def PICTURE_FILE=$@ PICTURE_LEFS= \
	  PICTURE_GROUPS='spare_*' $(PICTURE) > $(SLICE_DIR)/logs/picture_spares.log 2>&1

runs/mlp_engine_spares.png: $(ENGINE_DIR)/final.odb flow/lib/picture.tcl
	PICTURE_DEF=$(ENGINE_DIR)/final.def PICTURE_FILE=$@ PICTURE_LEFS=$(SLICE_DIR)/views/mlp_slice.lef \
	  PICTURE_GROUPS='spare_*' $(PICTURE) > $(ENGINE_DIR)/logs/picture_spares.log 2>&1

# The global route's crowded gcell edges before the hold repair
CONGESTION_LEFS = $(SLICE_DIR)/views/mlp_slice.lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_128x64.lef fakeram7_64x256.lef fakeregfile_128x64.lef)
runs/mlp_engine_congestion.png: $(ENGINE_DIR)/route.odb flow/lib/congestion_map.py
	python3 flow/lib/congestion_map.py --def $(ENGINE_DIR)/cts.def $(addprefix --lef ,$(CONGESTION_LEFS)) \
	  --report $(ENGINE_DIR)/reports/congestion_first.rpt --out $@

pictures: runs/mlp_slice_place.png runs/mlp_engine_place.png runs/mlp_engine_routed.png runs/mlp_engine_congestion.png \
  runs/mlp_slice_spares.png runs/mlp_engine_spares.png

# Clock arrival at each of the top's flops, summarized by unit
# CLOCK_BEFORE names another layout's list to compare with, such as one
# written by this target in a build of an earlier release.
CLOCK_ARRIVALS = $(ENGINE_DIR)/reports/clock_arrivals.txt
$(CLOCK_ARRIVALS): $(ENGINE_DIR)/final.odb $(ENGINE_DIR)/final.spef $(SLICE_DIR)/views/mlp_slice_slow.lib flow/lib/clock_arrivals.tcl
	@mkdir -p $(ENGINE_DIR)/reports
	env ENGINE_DIR=$(ENGINE_DIR) SLICE_VIEWS=$(SLICE_DIR)/views ARRIVALS_FILE=$@ \
	  $(call place_and_route,flow/lib/clock_arrivals.tcl,$(ENGINE_DIR)/logs/clock_arrivals.log)

.PHONY: clock-arrivals
clock-arrivals: $(CLOCK_ARRIVALS)
	python3 flow/checks/clock_compare.py $(CLOCK_ARRIVALS) $(if $(CLOCK_BEFORE),--before $(CLOCK_BEFORE))

# The clock path of named flops, one line a driving cell, up to the port
# CLOCK_STAGE names the stage (cts is timed from placement estimates);
# CLOCK_TRACE names the flops. ENGINE_DIR and SLICE_DIR may point at the
# build of another release: the target reads the files there and builds
# nothing, so that folder's stages are never redone with this flow.
CLOCK_STAGE ?= final
CLOCK_TRACE ?= u_requantizer.slot\[487\]$$_DFF_P_
.PHONY: clock-trace
clock-trace: flow/lib/clock_arrivals.tcl
	@for input in $(ENGINE_DIR)/$(CLOCK_STAGE).odb $(SLICE_DIR)/views/mlp_slice_slow.lib; do \
	  test -f $$input || { echo "clock-trace: missing $$input"; exit 1; }; done
	@mkdir -p $(ENGINE_DIR)/reports
	env ENGINE_DIR=$(ENGINE_DIR) SLICE_VIEWS=$(SLICE_DIR)/views ARRIVALS_STAGE=$(CLOCK_STAGE) \
	  ARRIVALS_FILE=$(ENGINE_DIR)/reports/clock_trace_$(CLOCK_STAGE).txt ARRIVALS_TRACE='$(CLOCK_TRACE)' \
	  $(call place_and_route,flow/lib/clock_arrivals.tcl,$(ENGINE_DIR)/logs/clock_trace_$(CLOCK_STAGE).log)
	cat $(ENGINE_DIR)/reports/clock_trace_$(CLOCK_STAGE).txt.trace

# A probe of the top's tree stage in a scratch folder: the clock gates'
# places and the clock arrivals after the tree and at the stage's end.
# PROBE_START is the database that the stage starts from (a release 1.0
# build has no spare stage: give its place.odb); PROBE_LOCK and
# PROBE_FREE_SPARE_FLOPS change the layout probed. Like clock-trace it
# builds nothing.
PROBE_START ?= $(ENGINE_DIR)/spares.odb
PROBE_DIR ?= $(BUILD)/clock_probe
.PHONY: clock-probe
clock-probe: flow/checks/clock_probe.tcl flow/mlp_engine/clock.tcl
	@for input in $(PROBE_START) $(ENGINE_DIR)/synth.v $(SLICE_DIR)/views/mlp_slice_slow.lib; do \
	  test -f $$input || { echo "clock-probe: missing $$input"; exit 1; }; done
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)/logs
	env PROBE_DIR=$(PROBE_DIR) PROBE_START=$(PROBE_START) PROBE_LOCK='$(PROBE_LOCK)' \
	  PROBE_FREE_SPARE_FLOPS=$(PROBE_FREE_SPARE_FLOPS) NETLIST=$(ENGINE_DIR)/synth.v \
	  SLICE_VIEWS=$(SLICE_DIR)/views REPAIR_HOOKS=$(REPAIR_HOOKS) \
	  $(call place_and_route,flow/checks/clock_probe.tcl,$(PROBE_DIR)/logs/probe.log)
	grep '^PROBE' $(PROBE_DIR)/logs/probe.log | tee $(PROBE_DIR)/probe.txt

# Run table
# STAGE names the stage whose figures go into runs/runs.csv.
STAGE ?= place
record: record-slice record-engine

record-slice:
	tclsh flow/lib/record.tcl runs/runs.csv mlp_slice $(SLICE_DIR)/$(STAGE).metrics

record-engine:
	tclsh flow/lib/record.tcl runs/runs.csv mlp_engine $(ENGINE_DIR)/$(STAGE).metrics

# Sign-off figures
# The figures of the named design's whole run replace its rows of
# runs/signoff.csv, which the sign-off's record check holds later runs to.
record-signoff-%:
	python3 flow/lib/record_signoff.py $(SIGNOFF_REPORT) $* runs/signoff.csv

clean-slice:
	rm -rf $(SLICE_DIR)/*.odb $(SLICE_DIR)/*.def $(SLICE_DIR)/*.v $(SLICE_DIR)/*.inputs $(SLICE_DIR)/*.metrics \
	  $(SLICE_DIR)/*.spef $(SLICE_DIR)/*.gds $(SLICE_DIR)/views

clean-engine:
	rm -rf $(ENGINE_DIR)/*.odb $(ENGINE_DIR)/*.def $(ENGINE_DIR)/*.v $(ENGINE_DIR)/*.inputs $(ENGINE_DIR)/*.metrics \
	  $(ENGINE_DIR)/*.spef $(ENGINE_DIR)/*.gds

# Tests, checks and sign-off runs
include tests/checks.mk
include flow/flat/flat.mk
include flow/views.mk
include eco/eco.mk
include flow/eco.mk
include ci/test.mk
