# Hand-off views for chip integration

VIEWS_DIR ?= $(BUILD)/views
VIEWS_SLICE ?= $(SLICE_DIR)
VIEWS_ENGINE ?= $(ENGINE_DIR)
VIEW_STAGE ?= final
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
VIEW_SCRIPTS = flow/lib/views.tcl flow/lib/views_check.tcl flow/lib/gds_check.py

.PHONY: views views-eco views-check

# Run one session of the views script
# $(1) level, $(2) its build folder, $(3) its flow folder, $(4) the views of
# the blocks inside it, $(5) session, $(6) log name, $(7) further settings
define view_session
	@mkdir -p $(VIEWS_DIR)/$(1)/logs
	env BUILD_DIR=$(2) NETLIST=$(2)/synth.v SLICE_VIEWS=$(4) VIEW_SETUP=$(3)/setup.tcl VIEW_STAGE=$(VIEW_STAGE) \
	  VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEW=$(5) $(7) \
	  $(call place_and_route,flow/lib/views.tcl,$(VIEWS_DIR)/$(1)/logs/$(6).log)
endef

# Rules for one level
# $(1) level, $(2) its build folder, $(3) its flow folder, $(4) the views of
# the blocks inside it, $(5) the files of those views
define level_views
$(VIEWS_DIR)/$(1)/views.inputs: $(2)/$(VIEW_STAGE).odb $(2)/final.gds $(3)/setup.tcl $(3)/func.sdc $(3)/shift.sdc \
  flow/lib/views.tcl $(FLOW_COMMON) $(5) FORCE
	$$(stamp)

$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_DIR)/$(1)/views.inputs
	@echo "copying the $(1) layout from $(2)"
	cp $(2)/final.gds $$@

$(VIEWS_DIR)/$(1)/$(1).lef: $(VIEWS_DIR)/$(1)/views.inputs
	@echo "writing the $(1) abstract from $(2)"
	$(call view_session,$(1),$(2),$(3),$(4),abstract,abstract)

$(VIEWS_DIR)/$(1)/$(1).v: $(VIEWS_DIR)/$(1)/views.inputs
	@echo "extracting $(1) from $(2)"
	$(call view_session,$(1),$(2),$(3),$(4),parasitics,parasitics)

$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef): $(VIEWS_DIR)/$(1)/$(1).v

$(VIEWS_DIR)/$(1)/$(1)_%.lib: $(VIEWS_DIR)/$(1)/$(1)_%.spef
	@echo "writing the $(1) timing model at the $$* corner"
	$(call view_session,$(1),$(2),$(3),$(4),timing,timing_$$*,VIEW_CORNER=$$*)

$(VIEWS_DIR)/$(1)/%.sdc: $(VIEWS_DIR)/$(1)/$(1)_slow.spef
	@echo "writing the $(1) $$* constraints"
	$(call view_session,$(1),$(2),$(3),$(4),constraints,constraints_$$*,VIEW_MODE=$$*)

$(1)_VIEWS = $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib $(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/$(mode).sdc)
endef

# The top is timed with the slice's views of the same run
$(eval $(call level_views,mlp_slice,$(VIEWS_SLICE),flow/mlp_slice,,))
$(eval $(call level_views,mlp_engine,$(VIEWS_ENGINE),flow/mlp_engine,$(VIEWS_DIR)/mlp_slice,\
  $(VIEWS_DIR)/mlp_slice/mlp_slice.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mlp_slice/mlp_slice_$(corner).lib)))

# Read every view back
# Each level's LEF, netlist, parasitics and constraints are linked and
# read in one session a corner, and each GDS is opened for its top cell.
# A constraint that matches nothing fails the check like a read error.
$(VIEWS_DIR)/check.log: $(mlp_slice_VIEWS) $(mlp_engine_VIEWS) $(VIEW_SCRIPTS) tools/log_patterns.tsv
	@echo "reading the views in $(VIEWS_DIR) back"
	@mkdir -p $(VIEWS_DIR)/logs
	@status=0; rm -f $@.new; \
	unmatched=$$(grep -v '^#' tools/log_patterns.tsv | cut -f2 | paste -sd'|'); \
	for level in mlp_slice mlp_engine; do \
	  klayout -zz -rd gds_file=$(VIEWS_DIR)/$$level/$$level.gds -rd design=$$level -r flow/lib/gds_check.py >> $@.new 2>&1 || status=1; \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEWS_DIR)/logs/check_$${level}_$$corner.log; \
	    env VIEWS_DIR=$(VIEWS_DIR) VIEW_LEVEL=$$level VIEW_CORNER=$$corner \
	      $(call place_and_route,flow/lib/views_check.tcl,$$log) || status=1; \
	    grep '^views:' $$log >> $@.new || status=1; \
	    count=$$(grep -P -c "$$unmatched" $$log); \
	    [ "$$count" -eq 0 ] || { echo "views: $$level $$corner FAIL, $$count constraints match nothing" >> $@.new; status=1; }; \
	  done; \
	done; \
	cat $@.new; \
	[ $$status -eq 0 ] && mv $@.new $@ || { echo "views: FAIL, see $(VIEWS_DIR)/logs"; exit 1; }

views-check: $(VIEWS_DIR)/check.log

views: $(mlp_slice_VIEWS) $(mlp_engine_VIEWS) views-check

# Views of the layouts with the saturation change
views-eco:
	$(MAKE) views VIEWS_SLICE=$(BUILD)/mlp_slice_eco VIEWS_ENGINE=$(BUILD)/mlp_engine_eco VIEWS_DIR=$(BUILD)/views-eco
