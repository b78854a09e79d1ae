THREADS ?= 4

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIVALENCE_TOOL) --version)

# synthesis: the script reads its inputs from the environment
# $(call synthesize,log)
synthesize = THREADS=$(THREADS) $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1 || (tail -20 $(1); false)

# one layout stage: $(call layout_stage,script,log)
layout_stage = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || (tail -20 $(2); false)

# equivalence of a netlist with the source: $(call prove_equal,netlist,folder)
prove_equal = tools/eqcheck.sh $(1) $(2) $(THREADS)
