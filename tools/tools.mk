# Tool commands

THREADS ?= 8

SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium

PNR = laypnr -threads $(THREADS) -no_init -no_splash -exit
PNR_HOOKS = tools/pnr_hooks.tcl

TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT) $(PNR_HOOKS)

# Synthesize one level, with DESIGN and the SYNTH_ variables naming the inputs
# $(1) netlist, $(2) reports folder, $(3) log
define synthesize
	env SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef

# Run one layout stage script
# $(1) script, $(2) log
define place_and_route
	env PNR_HOOKS=$(PNR_HOOKS) $(PNR) -log $(2) $(1) > /dev/null 2>&1 || (tail -20 $(2); exit 1)
endef
