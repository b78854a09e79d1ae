# ECO_STEPS_DIR=build/eco_standin runs the steps on the stand-in of eco-standin
ECO_STEPS_DIR ?= $(ECO_DIR)
ECO_STEP_LOGS := $(ECO_STEPS_DIR)/logs
ECO_STEP_REPORTS := $(ECO_STEPS_DIR)/reports

# The thread counts are part of the ECO's repeatability, so they are fixed
# here and not taken from THREADS.
ECO_STEP_THREADS := 4
ECO_ROUTE_THREADS := 8

ECO_LAYOUT_COMMON := flow/common.tcl tools/tools.mk $(LAYOUT_HOOKS) eco/route.mk
# $(call eco_step,script,log name,threads[,environment])
eco_step = mkdir -p $(ECO_STEP_LOGS) $(ECO_STEP_REPORTS) && ECO_STEP_DIR=$(ECO_STEPS_DIR) $(4) $(call layout_stage,$(1),$(ECO_STEP_LOGS)/$(2).log,$(3))

.PHONY: eco-standin eco-place eco-route eco-antenna eco-final eco-extract eco-gds eco-reports eco-layout eco-drc eco-drc-bad eco-splice-bad

# stand-in for the logical steps, made from the base layout
# (the base named by its absolute path, so that no flow stage starts)
STANDIN_DIR := build/eco_standin
STANDIN_BASE := $(CURDIR)/$(FINAL).odb
eco-standin: $(STANDIN_DIR)/3_sweep.odb
$(STANDIN_DIR)/3_sweep.odb: $(STANDIN_BASE) eco/standin.tcl
	@mkdir -p $(STANDIN_DIR)/logs
	STANDIN_DIR=$(STANDIN_DIR) STANDIN_BASE=$(STANDIN_BASE) $(call layout_stage,eco/standin.tcl,$(STANDIN_DIR)/logs/standin.log,$(ECO_STEP_THREADS))

# new cells on free sites, fill taken out under them, within this many um
# of their targets
ECO_PLACE_REACH := 40
# wire capacitance a micron of half perimeter for sizing new cells, above the
# 0.10 fF a micron that the sign-off's extraction gave on the longest ECO net
ECO_WIRE_CAP := 0.15
ECO_DRIVE_TABLE := $(ECO_STEPS_DIR)/drive_table.txt
export ECO_PLACE_REACH ECO_WIRE_CAP ECO_DRIVE_TABLE

$(ECO_DRIVE_TABLE): $(SLOW_LIB) scripts/eco_drive_table.py
	@mkdir -p $(@D)
	python3 scripts/eco_drive_table.py $< --output $@
eco-place: $(ECO_STEPS_DIR)/4_place.odb
$(ECO_STEPS_DIR)/4_place.odb: $(ECO_STEPS_DIR)/3_sweep.odb eco/place.tcl $(ECO_DRIVE_TABLE) $(ECO_LAYOUT_COMMON)
	$(call eco_step,eco/place.tcl,4_place,$(ECO_STEP_THREADS))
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
	$(call eco_step,eco/scratch_route.tcl,scratch_route,$(ECO_ROUTE_THREADS),ECO_SCRATCH=$(ECO_SCRATCH))
	@cat $(ECO_STEP_REPORTS)/scratch.rounds.rpt

# splice of the first route, and of the last with its diodes, then fill
ECO_FILL_MASTERS := $(FILL_CELLS)
ECO_DIODE := sky130_fd_sc_hd__diode_2
eco_splice = python3 scripts/eco_splice_def.py --placed $(ECO_STEPS_DIR)/4_place.def --routed $(1) \
  --eco-nets $(ECO_STEPS_DIR)/eco_nets.txt --fill $(ECO_FILL_MASTERS) --diode $(ECO_DIODE) \
  --out $(ECO_STEPS_DIR)/$(2).spliced.def --diodes $(ECO_STEPS_DIR)/$(2).diodes

# The splice must refuse a scratch DEF in which one placed cell moved by a site.
ECO_SPLICE_BAD := $(ECO_STEPS_DIR)/splice_bad
eco-splice-bad: $(ECO_SCRATCH).routed.def scripts/eco_splice_def.py
	@mkdir -p $(ECO_SPLICE_BAD)
	awk '/^COMPONENTS/{inside = 1} inside && !done && / sky130_fd_sc_hd__(nand|nor|and|or)[0-9]/ && match($$0, /\( [0-9]+ /) { \
	  x = substr($$0, RSTART + 2, RLENGTH - 3); sub("\\( " x " ", "( " (x + 460) " "); print $$2 > "$(ECO_SPLICE_BAD)/moved.txt"; done = 1 } {print}' \
	  $(ECO_SCRATCH).routed.def > $(ECO_SPLICE_BAD)/scratch.routed.def
	if python3 scripts/eco_splice_def.py --placed $(ECO_STEPS_DIR)/4_place.def --routed $(ECO_SPLICE_BAD)/scratch.routed.def \
	  --eco-nets $(ECO_STEPS_DIR)/eco_nets.txt --fill $(ECO_FILL_MASTERS) --diode $(ECO_DIODE) \
	  --out $(ECO_SPLICE_BAD)/spliced.def --diodes $(ECO_SPLICE_BAD)/diodes > $(ECO_SPLICE_BAD)/splice.log 2>&1; then \
	  echo "splice passed a moved cell"; false; fi
	grep -F "cell $$(cat $(ECO_SPLICE_BAD)/moved.txt) moved" $(ECO_SPLICE_BAD)/splice.log

eco-route: $(ECO_STEPS_DIR)/5_route.odb
$(ECO_STEPS_DIR)/5_route.odb: $(ECO_SCRATCH).routed.def scripts/eco_splice_def.py eco/splice.tcl $(ECO_LAYOUT_COMMON)
	$(call eco_splice,$(ECO_SCRATCH).routed_1.def,5_route)
	$(call eco_step,eco/splice.tcl,5_route,$(ECO_STEP_THREADS),ECO_STEP_NAME=5_route ECO_FILL=0)

eco-antenna: $(ECO_STEPS_DIR)/6_antenna.odb
$(ECO_STEPS_DIR)/6_antenna.odb: $(ECO_STEPS_DIR)/5_route.odb $(ECO_SCRATCH).routed.def
	$(call eco_splice,$(ECO_SCRATCH).routed.def,6_antenna)
	$(call eco_step,eco/splice.tcl,6_antenna,$(ECO_STEP_THREADS),ECO_STEP_NAME=6_antenna ECO_FILL=1)

# final database, DEF and netlist
eco-final: $(ECO_STEPS_DIR)/7_final.odb
$(ECO_STEPS_DIR)/7_final.odb: $(ECO_STEPS_DIR)/6_antenna.odb eco/final.tcl $(ECO_LAYOUT_COMMON)
	$(call eco_step,eco/final.tcl,7_final,$(ECO_STEP_THREADS))
	@cat $(ECO_STEP_REPORTS)/7_final.eco_nets.rpt | tail -1

# parasitics at each corner, with the flow's extraction session and rules
ECO_SPEF_DIR := $(ECO_STEPS_DIR)/spef
ECO_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_SPEF_DIR)/$(DESIGN_TOP)_$(corner).spef)
eco-extract: $(ECO_SPEF)
$(ECO_SPEF_DIR)/$(DESIGN_TOP)_%.spef: $(ECO_STEPS_DIR)/7_final.odb flow/handoff_extract.tcl
	@mkdir -p $(ECO_SPEF_DIR) $(ECO_STEP_LOGS)
	HANDOFF_DATABASE=$< RC_RULES=$(call rc_rules,$*) HANDOFF_SPEF=$@ \
	  $(call layout_stage,flow/handoff_extract.tcl,$(ECO_STEP_LOGS)/extract_$*.log,$(ECO_STEP_THREADS))

# GDS as the flow streams it, from the ECO's final DEF
ECO_GDS := $(ECO_STEPS_DIR)/final.gds
eco-gds: $(ECO_GDS)
$(ECO_GDS): $(ECO_STEPS_DIR)/7_final.odb scripts/stream_gds.py $(CELL_GDS) $(SRAM_GDS)
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))" -rd gds="$(abspath $(CELL_GDS) $(SRAM_GDS))" \
	  -rd def=$(ECO_STEPS_DIR)/7_final.def -rd out=$@ > $(ECO_STEP_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_STEP_LOGS)/gds.log; false)
	@tail -1 $(ECO_STEP_LOGS)/gds.log

# Timing per mode with the flow's report session, which reads the stage
# 15_final from FLOW_DIR: here a folder whose 15_final is the ECO's final
# database, so that the session takes the built tree's clocks.
ECO_TIMING_DIR := $(ECO_STEPS_DIR)/timing
ECO_TIMING_REPORTS := $(foreach mode,$(MODES),$(ECO_TIMING_DIR)/reports/route_$(mode).summary.rpt)
eco-reports: $(ECO_TIMING_REPORTS)
$(ECO_TIMING_DIR)/reports/route_%.summary.rpt: $(ECO_STEPS_DIR)/7_final.odb flow/reports.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO_TIMING_DIR)/reports $(ECO_TIMING_DIR)/logs
	ln -sf ../7_final.odb $(ECO_TIMING_DIR)/15_final.odb
	FLOW_DIR=$(ECO_TIMING_DIR) MODE=$* STAGE=15_final REPORT=route WIRES=extracted \
	  $(call layout_stage,flow/reports.tcl,$(ECO_TIMING_DIR)/logs/reports_route_$*.log,$(ECO_STEP_THREADS))
	@cat $@

eco-layout: eco-final eco-extract eco-gds eco-reports

# The router's check over the whole final layout. It must fail on a copy in
# which one ECO net takes a copy of another net's first wire.
ECO_DRC_BAD := $(ECO_STEPS_DIR)/drc_bad
eco-drc: $(ECO_STEPS_DIR)/7_final.odb eco/drc.tcl
	ECO_DRC_SOURCE=$< ECO_DRC_REPORT=$(ECO_STEP_REPORTS)/7_final.drc.rpt \
	  $(call layout_stage,eco/drc.tcl,$(ECO_STEP_LOGS)/drc.log,$(ECO_ROUTE_THREADS))
	@grep FLW-0120 $(ECO_STEP_LOGS)/drc.log

eco-drc-bad: $(ECO_STEPS_DIR)/7_final.odb eco/drc.tcl
	@mkdir -p $(ECO_DRC_BAD)
	python3 scripts/eco_def.py short --def $(ECO_STEPS_DIR)/7_final.def --eco-nets $(ECO_STEPS_DIR)/eco_nets.txt \
	  --out $(ECO_DRC_BAD)/7_final.def > $(ECO_DRC_BAD)/short.txt
	if ECO_DRC_SOURCE=$(ECO_DRC_BAD)/7_final.def ECO_DRC_REPORT=$(ECO_DRC_BAD)/drc.rpt \
	  $(call layout_stage,eco/drc.tcl,$(ECO_DRC_BAD)/drc.log,$(ECO_ROUTE_THREADS)) > /dev/null; then \
	  echo "router check passed a short"; false; fi
	read first second < $(ECO_DRC_BAD)/short.txt && grep -A1 "violation type: Short" $(ECO_DRC_BAD)/drc.rpt | grep -F "$$first" | grep -F "$$second"
