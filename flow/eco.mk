# Saturation change on the signed-off slice

ECO_SLICE_DIR ?= $(BUILD)/mlp_slice_eco
ECO_SLICE_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL))

.PHONY: eco-slice-synth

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
