THREADS ?= 4

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIVALENCE_TOOL) --version)

# synthesis: the script reads its inputs from the environment
# $(call synthesize,log)
synthesize = THREADS=$(THREADS) $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1 || (tail -20 $(1); false)

# one layout stage: $(call layout_stage,script,log[,threads]); the flow's scripts
# reach the tool's own commands through the procedures of the hook file
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout_stage = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -threads $(or $(3),$(THREADS)) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || (tail -20 $(2); false)

# equivalence of a netlist with the source: $(call prove_equal,netlist,folder)
prove_equal = tools/eqcheck.sh $(1) $(2) $(THREADS)

# simulation of a bench with the kit's cell and memory models: $(call simulate_build,folder,top,files[,options])
SIMULATION_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
simulate_build = mkdir -p $(1) && $(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -j $(THREADS) --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= $(4) \
  --Mdir $(1)/obj --top-module $(2) -o sim -Irtl $(SIMULATION_MODELS) $(3) > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; false)

# run-time plusargs of a bench built as above that start every register at 1, or at random
# values from a seed: $(call simulation_start_random,seed)
SIMULATION_START_ONES := +verilator+rand+reset+1
simulation_start_random = +verilator+rand+reset+2 +verilator+seed+$(1)

# the same build with the source's immediate assertions in force: $(call simulate_build_assertions,folder,top,files)
simulate_build_assertions = $(call simulate_build,$(1),$(2),$(3),--assert)

# four-state run of a bench with the kit's cell and memory models, every register unknown at the
# start; the Verilator build above is two-state: $(call simulate_four_state,folder,top,files)
simulate_four_state = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --top $(2) -Irtl $(SIMULATION_MODELS) $(3) > $(1)/run.log 2>&1 || (tail -30 $(1)/run.log; false)

# gate-level run of the routed netlist with the delays of one SDF file, the kit's models
# with their specify blocks: $(call simulate_timed,folder,top,sdf,files,plusargs)
# Registers and gate latches start at 0, and timing checks are reported without
# notifiers, so that a synchronizer's setup or hold miss does not turn into an
# unknown that a real flop never holds (README.rst, Gate-level runs).
TIMED_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
simulate_timed = $(SIMULATOR) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --top $(2) \
  -sdf max:$(2).dut=$(abspath $(3)) +no_notifier -initreg 0 -tchk_report $(1)/timing_checks.tsv -I$(1) \
  $(TIMED_MODELS) $(4) $(5) > $(1)/run.log 2>&1

# every cell of the netlist took its delays, with no file error
timed_annotation = grep -E '^\[sdf\] .* cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).* parse errors 0;' $(1)/run.log \
  | sed -E 's/^\[sdf\] ([^ ]+) .*(cells [0-9]+\/[0-9]+ matched).*(IOPATH [0-9]+ \([0-9]+ applied\)).*(INTERCONNECT\/PORT [0-9]+ \([0-9]+ applied).*/\1: \2, \3, \4)/' \
  | grep . || { echo "delays not annotated, see $(1)/run.log"; false; }
