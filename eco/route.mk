# Physical steps of the ECO, from the swept database to the final layout:
# new cells placed, the changed nets routed in a scratch session and spliced
# in, antenna repair, fill, extraction and GDS. ECO_STEPS_DIR=build/eco_standin
# runs them on the stand-in of eco-standin instead.
ECO_STEPS_DIR ?= $(ECO_DIR)
ECO_STEP_LOGS := $(ECO_STEPS_DIR)/logs
ECO_STEP_REPORTS := $(ECO_STEPS_DIR)/reports

# The thread counts are part of the ECO's repeatability, so they are fixed
# here and not taken from THREADS.
ECO_THREADS := 4
ECO_ROUTE_THREADS := 8

ECO_LAYOUT_COMMON := flow/common.tcl tools/tools.mk $(LAYOUT_HOOKS) eco/route.mk
# $(call eco_stage,script,log name,threads[,environment])
eco_stage = mkdir -p $(ECO_STEP_LOGS) $(ECO_STEP_REPORTS) && ECO_STEP_DIR=$(ECO_STEPS_DIR) $(4) $(call layout_stage,$(1),$(ECO_STEP_LOGS)/$(2).log,$(3))

.PHONY: eco-standin eco-place

# stand-in for the logical steps, made from the base layout
# (the base named by its absolute path, so that no flow stage starts)
STANDIN_DIR := build/eco_standin
STANDIN_BASE := $(CURDIR)/$(FINAL).odb
eco-standin: $(STANDIN_DIR)/3_sweep.odb
$(STANDIN_DIR)/3_sweep.odb: $(STANDIN_BASE) eco/standin.tcl
	@mkdir -p $(STANDIN_DIR)/logs
	STANDIN_DIR=$(STANDIN_DIR) STANDIN_BASE=$(STANDIN_BASE) $(call layout_stage,eco/standin.tcl,$(STANDIN_DIR)/logs/standin.log,$(ECO_THREADS))

# new cells on free sites, fill taken out under them, within this many um
# of their targets
ECO_PLACE_REACH := 40
export ECO_PLACE_REACH
eco-place: $(ECO_STEPS_DIR)/4_place.odb
$(ECO_STEPS_DIR)/4_place.odb: $(ECO_STEPS_DIR)/3_sweep.odb eco/place.tcl $(ECO_LAYOUT_COMMON)
	$(call eco_stage,eco/place.tcl,4_place,$(ECO_THREADS))
	@tail -2 $(ECO_STEP_REPORTS)/4_place.rpt

# The changed nets are routed in a scratch layout in which every other net is
# special wiring, and their wiring is spliced into the placed DEF. The
# scratch session also repeats antenna repair and detailed route until both
# are clean.
ECO_ANTENNA_ROUNDS := 6
ECO_SCRATCH := $(ECO_STEPS_DIR)/scratch
export ECO_ANTENNA_ROUNDS

$(ECO_SCRATCH).def: $(ECO_STEPS_DIR)/4_place.odb scripts/eco_scratch_def.py scripts/eco_def.py
	python3 scripts/eco_scratch_def.py --def $(ECO_STEPS_DIR)/4_place.def --tech-lef $(TECH_LEF) \
	  --eco-nets $(ECO_STEPS_DIR)/eco_nets.txt --out $@

$(ECO_SCRATCH).routed.def: $(ECO_SCRATCH).def eco/scratch_route.tcl $(ECO_LAYOUT_COMMON)
	$(call eco_stage,eco/scratch_route.tcl,scratch_route,$(ECO_ROUTE_THREADS),ECO_SCRATCH=$(ECO_SCRATCH))
	@cat $(ECO_STEP_REPORTS)/scratch.rounds.rpt
