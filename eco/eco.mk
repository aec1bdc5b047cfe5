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
