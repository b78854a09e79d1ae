DESIGN_TOP ?= grenfell_cdr
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

# sources: the design file's list, else the source list in rtl/
ifndef RTL_FILES
RTL_FILES := $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(shell cat rtl/files.f 2>/dev/null),$(wildcard rtl/*.sv))
endif
MODES := vdsl adsl shift
CONSTRAINTS := $(wildcard constraints/*.sdc)
COMMON_CONSTRAINTS := $(filter-out $(MODES:%=constraints/%.sdc),$(CONSTRAINTS))

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(FLOW_DIR)/views/$(SRAM).lef
SRAM_LIB := $(FLOW_DIR)/views/$(SRAM).lib

# synthesis
SYNTH_SDC := constraints/vdsl.sdc

# floorplan
UTILIZATION := 0.48
ASPECT := 1.5
# The die-area goal is release 1.0's die, so the core never exceeds that
# layout's; a larger netlist raises the starting utilization instead, up to
# HIGHEST_UTILIZATION.
LARGEST_CORE := 2730.56 1825.12
HIGHEST_UTILIZATION := 0.485
DIE_MARGIN := 20
MACRO_CHANNEL := 70
MACRO_GAP := 60
ECHO_CHANNEL := 150
MACRO_HALO := 10

# scan: registers whose clock passes one of these muxes join the chains; the
# clock muxes' select registers, the divider and its reset run on raw clocks
SCAN_TEST_MUXES := u_*_test_mux/u_mux
SCAN_EXEMPT := u_core_mux/* u_smp_mux/* u_afe_div4/* u_afe_div_reset/*

# scan chains, stitched by position after global placement
SCAN_CHAINS := 8
SCAN_LOCKUP_CELL := sky130_fd_sc_hd__dlxtn_1
SCAN_NO_CHAIN_END := *stage1_q* *sync*_q*

# power grid: two 1.6 um met4 straps every 40 um take 6 of 43 met4 tracks (14%)
PDN_STRAP_WIDTH := 1.6
PDN_MET4_PITCH := 40.0
PDN_MET5_PITCH := 40.0

# placement
FLOW_SDC := constraints/vdsl.sdc
PLACE_DENSITY := 0.55
PADDED_CELLS := sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0

# clock tree: skew bound, tap paths balanced to within 0.15 ns of their
# clock's mean arrival, and the aclk tree within 0.3 ns of the core tree's mean
CTS_MAX_SKEW := 0.25
CTS_DELAY_CELL := sky130_fd_sc_hd__clkbuf_2
CTS_ROOT_CELL := sky130_fd_sc_hd__clkbuf_8
CTS_BALANCE_STEP := 0.15
CTS_BALANCE_LIMIT := 0.3

# clock trunk: the test mux takes the larger size and drives a root buffer for
# each four taps. A tap serves a group of about three clock gates, where 0.1 ns
# between their branches weighs as 400 um between them, and drives it through
# one repeater, and two more for each further 3200 um. Trunk wires run on met3
# and met4. A clock gate whose registers span more than 600 um (half
# perimeter) or number more than 150 gets up to 15 copies, and every gate
# takes the larger size. The balance ladder runs from inverter pairs to ever
# weaker buffer pairs, and then lengthens a path past its gates in 200 um
# steps up to 1200 um.
CTS_MUX_CELL := sky130_fd_sc_hd__mux2_8
CTS_TRUNK_ROOT_CELL := sky130_fd_sc_hd__clkbuf_16
CTS_ROOT_FANOUT := 4
CTS_TRUNK_TAPS := sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
CTS_TRUNK_REPEATERS := sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16 \
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_8
CTS_TRUNK_GROUP := 3
CTS_BRANCH_WEIGHT := 4000
CTS_TRUNK_REACH := 1600
CTS_DETOUR_STEP := 200
CTS_DETOUR_LIMIT := 1200
CTS_TRUNK_LAYERS := met3-met4
# A gate whose registers span 500 to 600 um took a branch of four levels behind
# it, whose registers came 0.68 ns after the earliest memory pin at ss.
CTS_GATE_SPAN := 500
CTS_GATE_SINKS := 150
CTS_GATE_COPIES := 15
CTS_GATE_CELL := sky130_fd_sc_hd__sdlclkp_4
CTS_RAW_CLOCKS := afe_clk u_afe_div4/u_out/X
SETUP_MARGIN := 0.1
HOLD_MARGIN := 0.15

# The routed repair, the routed reports and the clock check extract with the
# kit's maximum-RC rules, as the sign-off does. With the platform's pattern
# rules one routed net read 1.17 ns of slew where the sign-off read 1.55 ns.
# The repair still keeps slew and load 20% inside their limits.
EXTRACTION_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# the rules that stand in for the sign-off's at each corner
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
ss_100C_1v60_RC := max
tt_025C_1v80_RC := nom
ff_n40C_1v95_RC := min
rc_rules = $(RC_RULES_DIR)/rules.openrcx.sky130A.$($(1)_RC).calibre
LIMIT_MARGIN := 20
# the final stage's check of its routes, 5% inside the constraints' 1.5 ns
ROUTED_SLEW_LIMIT := 1.425
ROUTED_DONT_USE := sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_1

# routing: signals on met1 to met4, met5 carries the supply
SIGNAL_LAYERS := met1 met2 met3 met4
SUPPLY_LAYER := met5
SIGNAL_LAYER_RANGE := $(firstword $(SIGNAL_LAYERS))-$(lastword $(SIGNAL_LAYERS))
ROUTE_ADJUSTMENTS := met1 0.45 met2 0.35 met3 0.1 met4 0.1
ANTENNA_MARGIN := 30
MEMORY_INPUT_LAYERS := met1-met3
ROUTE_THREADS := 8
FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

export DESIGN_TOP SYNTH_DIR FLOW_DIR NETLIST RTL_FILES PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB SRAM_LEF SRAM_LIB
export SYNTH_SDC FLOW_SDC MACRO_HALO SCAN_TEST_MUXES PDN_STRAP_WIDTH PDN_MET4_PITCH PDN_MET5_PITCH PLACE_DENSITY
export SCAN_EXEMPT SCAN_CHAINS SCAN_LOCKUP_CELL SCAN_NO_CHAIN_END FAST_LIB
export CTS_MAX_SKEW CTS_DELAY_CELL CTS_ROOT_CELL CTS_BALANCE_STEP CTS_BALANCE_LIMIT SETUP_MARGIN HOLD_MARGIN LIMIT_MARGIN ROUTED_SLEW_LIMIT ROUTED_DONT_USE EXTRACTION_RULES
export CTS_MUX_CELL CTS_TRUNK_ROOT_CELL CTS_ROOT_FANOUT CTS_TRUNK_TAPS CTS_TRUNK_REPEATERS CTS_TRUNK_GROUP
export CTS_BRANCH_WEIGHT CTS_TRUNK_REACH CTS_DETOUR_STEP CTS_DETOUR_LIMIT CTS_TRUNK_LAYERS
export CTS_GATE_SPAN CTS_GATE_SINKS CTS_GATE_COPIES CTS_GATE_CELL CTS_RAW_CLOCKS
export SIGNAL_LAYER_RANGE ROUTE_ADJUSTMENTS ANTENNA_MARGIN FILL_CELLS PADDED_CELLS MEMORY_INPUT_LAYERS

STAGES := 1_floorplan 2_scan 3_pins 4_clock_roots 5_taps 6_pdn 7_global_place 8_scan_chains 9_place 10_cts \
  11_adsl_hold 12_shift_hold 13_global_route 14_route 15_final
FINAL := $(FLOW_DIR)/15_final
PLACED := $(FLOW_DIR)/9_place

.PHONY: synth floorplan place reports cts cts-reports global-route groute-reports route route-reports gds check-scan picture early equivalence check-floorplan check-floorplan-selftest FORCE

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(PLACED).odb
cts: $(FLOW_DIR)/12_shift_hold.odb
global-route: $(FLOW_DIR)/13_global_route.odb
route: $(FINAL).odb
reports: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/place_$(mode).summary.rpt)
cts-reports: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/cts_$(mode).summary.rpt)
groute-reports: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/groute_$(mode).summary.rpt)
route-reports: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/route_$(mode).summary.rpt)

# Stages rebuild when the content of their inputs changes, not their dates:
# each stamp holds the sums of its inputs and settings, and is rewritten only
# when they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(TOOL_VERSIONS) $(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/stamps/%: FORCE
	$(call stamp,$($*_SETTINGS))

# run-time views of the memory: no 0.04 ns slew limit on its address pins,
# which no kit cell meets and which stops electrical repair
$(SRAM_LIB): $(SRAM_KIT_LIB) flow/flow.mk
	@mkdir -p $(dir $@)
	sed -e '/max_transition *: *0.04 *;/d' $< > $@

# The memory's LEF gives its inputs no gate area, so the router would never
# protect the nets into it: each input gets the area that the antenna rule
# needs to see them.
$(SRAM_LEF): $(SRAM_KIT_LEF) flow/flow.mk
	@mkdir -p $(dir $@)
	sed -e '/DIRECTION INPUT *;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# synthesis
synth_SETTINGS = $(DESIGN_TOP) $(RTL_FILES)
$(FLOW_DIR)/stamps/synth: $(RTL_FILES) $(SYNTH_SDC) $(COMMON_CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SRAM_LEF) $(SRAM_LIB)

$(NETLIST): $(FLOW_DIR)/stamps/synth
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR)/synth.log)

# floorplan
floorplan_SETTINGS = $(UTILIZATION) $(LARGEST_CORE) $(HIGHEST_UTILIZATION) $(ASPECT) $(DIE_MARGIN) $(MACRO_CHANNEL) $(MACRO_GAP) $(ECHO_CHANNEL) $(MACRO_HALO)
$(FLOW_DIR)/stamps/floorplan: $(NETLIST) scripts/floorplan.py scripts/pins.py

$(FLOW_DIR)/floorplan_data.tcl: $(FLOW_DIR)/stamps/floorplan
	python3 scripts/floorplan.py --netlist $(NETLIST) --top $(DESIGN_TOP) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	  --utilization $(UTILIZATION) --largest-core $(LARGEST_CORE) --highest-utilization $(HIGHEST_UTILIZATION) \
	  --aspect $(ASPECT) --margin $(DIE_MARGIN) --channel $(MACRO_CHANNEL) --gap $(MACRO_GAP) --echo-channel $(ECHO_CHANNEL) --halo $(MACRO_HALO) \
	  --tcl $@ --json $(FLOW_DIR)/floorplan.json
	python3 scripts/pins.py --floorplan $(FLOW_DIR)/floorplan.json --tcl $(FLOW_DIR)/pins_data.tcl

# layout stages, each on the one before
LAYOUT_COMMON := flow/common.tcl $(FLOW_SDC) $(COMMON_CONSTRAINTS) $(SRAM_LIB) tools/tools.mk $(LAYOUT_HOOKS)
1_floorplan_INPUTS := $(NETLIST) $(FLOW_DIR)/floorplan_data.tcl $(SRAM_LEF)
2_scan_INPUTS := $(FLOW_DIR)/1_floorplan.odb
3_pins_INPUTS := $(FLOW_DIR)/2_scan.odb $(FLOW_DIR)/floorplan_data.tcl
4_clock_roots_INPUTS := $(FLOW_DIR)/3_pins.odb
5_taps_INPUTS := $(FLOW_DIR)/4_clock_roots.odb
6_pdn_INPUTS := $(FLOW_DIR)/5_taps.odb
7_global_place_INPUTS := $(FLOW_DIR)/6_pdn.odb
8_scan_chains_INPUTS := $(FLOW_DIR)/7_global_place.odb
9_place_INPUTS := $(FLOW_DIR)/8_scan_chains.odb
10_cts_INPUTS := $(FLOW_DIR)/9_place.odb
11_adsl_hold_INPUTS := $(FLOW_DIR)/10_cts.odb constraints/adsl.sdc
12_shift_hold_INPUTS := $(FLOW_DIR)/11_adsl_hold.odb constraints/shift.sdc
13_global_route_INPUTS := $(FLOW_DIR)/12_shift_hold.odb
14_route_INPUTS := $(FLOW_DIR)/13_global_route.odb
15_final_INPUTS := $(FLOW_DIR)/14_route.odb constraints/shift.sdc
2_scan_SETTINGS = $(SCAN_TEST_MUXES)
5_taps_SETTINGS = $(MACRO_HALO)
6_pdn_SETTINGS = $(PDN_STRAP_WIDTH) $(PDN_MET4_PITCH) $(PDN_MET5_PITCH)
7_global_place_SETTINGS = $(PLACE_DENSITY)
9_place_SETTINGS = $(PADDED_CELLS)
8_scan_chains_SETTINGS = $(SCAN_CHAINS) $(SCAN_LOCKUP_CELL) $(SCAN_NO_CHAIN_END) $(SCAN_EXEMPT) $(SCAN_TEST_MUXES)
10_cts_SETTINGS = $(FAST_LIB) $(CTS_MAX_SKEW) $(CTS_DELAY_CELL) $(CTS_ROOT_CELL) $(CTS_BALANCE_STEP) $(CTS_BALANCE_LIMIT) $(SETUP_MARGIN) $(HOLD_MARGIN) \
  $(CTS_MUX_CELL) $(CTS_TRUNK_ROOT_CELL) $(CTS_ROOT_FANOUT) $(CTS_TRUNK_TAPS) $(CTS_TRUNK_REPEATERS) $(CTS_TRUNK_GROUP) \
  $(CTS_BRANCH_WEIGHT) $(CTS_TRUNK_REACH) $(CTS_DETOUR_STEP) $(CTS_DETOUR_LIMIT) $(CTS_TRUNK_LAYERS) \
  $(CTS_GATE_SPAN) $(CTS_GATE_SINKS) $(CTS_GATE_COPIES) $(CTS_GATE_CELL) $(CTS_RAW_CLOCKS)
11_adsl_hold_SETTINGS = $(HOLD_MARGIN)
12_shift_hold_SETTINGS = $(HOLD_MARGIN)
13_global_route_SETTINGS = $(SIGNAL_LAYER_RANGE) $(ROUTE_ADJUSTMENTS) $(ANTENNA_MARGIN) $(MEMORY_INPUT_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN)
14_route_SETTINGS = $(SIGNAL_LAYER_RANGE)
15_final_SETTINGS = $(FILL_CELLS) $(SIGNAL_LAYER_RANGE) $(HOLD_MARGIN) $(LIMIT_MARGIN) $(ROUTED_SLEW_LIMIT) $(EXTRACTION_RULES) $(ROUTED_DONT_USE) $(PADDED_CELLS)
14_route_THREADS := $(ROUTE_THREADS)
15_final_THREADS := $(ROUTE_THREADS)

define layout_rules
$(FLOW_DIR)/stamps/$(1): $$($(1)_INPUTS) $(LAYOUT_COMMON) flow/$(2).tcl
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/stamps/$(1)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$$(call layout_stage,flow/$(2).tcl,$(FLOW_DIR)/logs/$(1).log,$$($(1)_THREADS))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_rules,$(stage),$(subst $(firstword $(subst _, ,$(stage)))_,,$(stage)))))

# reports per mode: setup at the slow corner, hold at both once the tree is built
REPORT_STAGES := place:9_place:placement cts:12_shift_hold:placement groute:13_global_route:global route:15_final:extracted
define report_rules
$(FLOW_DIR)/stamps/reports_$(1): $(FLOW_DIR)/$(2).odb flow/reports.tcl $(CONSTRAINTS) $(LAYOUT_COMMON)
$(FLOW_DIR)/reports/$(1)_%.summary.rpt: $(FLOW_DIR)/stamps/reports_$(1)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	MODE=$$* STAGE=$(2) REPORT=$(1) WIRES=$(3) $$(call layout_stage,flow/reports.tcl,$(FLOW_DIR)/logs/reports_$(1)_$$*.log)
	@cat $$@
endef
$(foreach report,$(REPORT_STAGES),$(eval $(call report_rules,$(word 1,$(subst :, ,$(report))),$(word 2,$(subst :, ,$(report))),$(word 3,$(subst :, ,$(report))))))

# GDS: the final layout with the kit's cells and the memory merged in
KLAYOUT ?= klayout
GDS := $(FLOW_DIR)/final.gds
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
gds: $(GDS)
$(FLOW_DIR)/stamps/gds: $(FINAL).odb scripts/stream_gds.py $(CELL_GDS) $(SRAM_GDS) $(SRAM_LEF)
$(GDS): $(FLOW_DIR)/stamps/gds
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF))" -rd gds="$(abspath $(CELL_GDS) $(SRAM_GDS))" \
	  -rd def=$(FINAL).def -rd out=$@ > $(FLOW_DIR)/logs/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/gds.log; false)
	@tail -1 $(FLOW_DIR)/logs/gds.log

# layout picture: the placed design with its cell density, or with
# PICTURE_VIEW=routed the final layout with its wires
OPENROAD ?= openroad
PICTURE := doc/layout.png
PICTURE_WIDTH := 800
PICTURE_VIEW ?= placed
PICTURE_SOURCE = $(if $(filter routed,$(PICTURE_VIEW)),$(FINAL),$(PLACED))
picture: $(PICTURE)
$(PICTURE): $(PICTURE_SOURCE).odb scripts/picture.tcl
	@mkdir -p $(FLOW_DIR)/logs
	PICTURE_DEF=$(PICTURE_SOURCE).def PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_VIEW=$(PICTURE_VIEW) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(FLOW_DIR)/logs/picture.log scripts/picture.tcl > /dev/null 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/picture.log; false)

# early sign-off on the placed layout
early: $(PLACED).odb
	signoff run signoff/grenfell_cdr.toml --early $(PLACED).def

# the placed netlist against the source
equivalence: $(PLACED).odb
	$(call prove_equal,$(PLACED).v,$(FLOW_DIR)/equivalence)

# the chains traced in the final netlist, against the stitched order
check-scan: $(FINAL).odb
	python3 scripts/check_scan_chains.py --netlist $(FINAL).v --top $(DESIGN_TOP) --order $(FLOW_DIR)/scan_order.txt \
	  --chains $(SCAN_CHAINS) > $(FLOW_DIR)/reports/scan_chains.rpt || (cat $(FLOW_DIR)/reports/scan_chains.rpt; false)
	@tail -1 $(FLOW_DIR)/reports/scan_chains.rpt

# floorplan and scan targets held on the placed layout
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py \
	--lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --utilization $(UTILIZATION) --highest-utilization $(HIGHEST_UTILIZATION) \
	--channel $(MACRO_CHANNEL) --gap $(MACRO_GAP) --signal-layers $(SIGNAL_LAYERS) --supply-layer $(SUPPLY_LAYER) \
	--halo $(MACRO_HALO) --floorplan-def $(FLOW_DIR)/1_floorplan.def --scan-exempt $(foreach pattern,$(SCAN_EXEMPT),'$(pattern)')

check-floorplan: $(PLACED).odb
	$(CHECK_FLOORPLAN) --def $(PLACED).def

# The check must reject a copy of the placed layout with one macro turned R90.
check-floorplan-selftest: $(PLACED).odb
	sed -E '/^ *- u_echo /s/\) (N|FS) ;/) W ;/' $(PLACED).def > $(FLOW_DIR)/turned.def
	if $(CHECK_FLOORPLAN) --def $(FLOW_DIR)/turned.def > $(FLOW_DIR)/turned.log 2>&1; then \
	  echo "floorplan check passed a turned macro"; false; fi
	grep "macro u_echo is placed W" $(FLOW_DIR)/turned.log

# clock insertion and skew of the routed tree, one session per mode and corner
CLOCK_MODES := vdsl adsl
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
vdsl_CLOCK_DOMAINS := clk_v aclk afe_clk
adsl_CLOCK_DOMAINS := clk_a aclk afe_div4
# The insertion limit holds from the clock pin through the rate mux, so for
# the core domain; the skew limit holds for every domain.
INSERTION_LIMIT := 3.5
INSERTION_DOMAINS := clk_v clk_a
SKEW_LIMIT := 0.6
CLOCK_CHECK_DIR := build/clock_check

.PHONY: clock-insertion clock-insertion-bad check-floorplan-routed check-floorplan-routed-bad

# $(call clock_session,mode,corner,database,folder)
clock_session = MODE=$(1) CORNER=$(2) CORNER_LIB=$(dir $(SLOW_LIB))sky130_fd_sc_hd__$(2).lib EXTRACTION_RULES=$(call rc_rules,$(2)) \
  CLOCK_DOMAINS="$($(1)_CLOCK_DOMAINS)" CLOCK_DATABASE=$(3) CLOCK_RESULT=$(4)/$(1)_$(2).tsv \
  $(call layout_stage,flow/clock_insertion.tcl,$(4)/$(1)_$(2).log)

# The sessions run side by side, and the table fails for any session that
# left no complete result.
# $(call clock_check,database,folder,table,target)
clock_check = rm -rf $(2) && mkdir -p $(2) && \
  { $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),( $(call clock_session,$(mode),$(corner),$(1),$(2)) ) & )) wait; } && \
  python3 scripts/clock_tree_table.py --results $(2) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) \
    --insertion-limit $(INSERTION_LIMIT) --skew-limit $(SKEW_LIMIT) --insertion-domains $(INSERTION_DOMAINS) --database $(1) \
    --rules $(foreach corner,$(CLOCK_CORNERS),$(corner):$(notdir $(call rc_rules,$(corner)))) \
    --target $(4) --output $(3)

clock-insertion: $(FINAL).odb $(SRAM_LIB) flow/clock_insertion.tcl scripts/clock_tree_table.py
	$(call clock_check,$(FINAL).odb,$(CLOCK_CHECK_DIR),runs/clock-tree.rst,clock-insertion)

# The check must reject a copy of the routed layout in which one bus
# register's clock pin hangs behind a chain of delay cells.
DELAYED_SINK := u_axi_lite_slave/*
DELAYED_SINK_CELL := sky130_fd_sc_hd__dlygate4sd3_1
DELAYED_SINK_STEPS := 4
CLOCK_BAD_DIR := $(CLOCK_CHECK_DIR)_bad


$(CLOCK_BAD_DIR):
	mkdir -p $@

clock-insertion-bad: $(FINAL).odb $(SRAM_LIB) flow/clock_insertion.tcl flow/delayed_sink.tcl scripts/clock_tree_table.py | $(CLOCK_BAD_DIR)
	CLOCK_DATABASE=$(FINAL).odb DELAYED_SINK='$(DELAYED_SINK)' DELAYED_SINK_CELL=$(DELAYED_SINK_CELL) \
	  DELAYED_SINK_STEPS=$(DELAYED_SINK_STEPS) CLOCK_BAD_DIR=$(CLOCK_BAD_DIR) \
	  $(call layout_stage,flow/delayed_sink.tcl,$(CLOCK_BAD_DIR)/delayed_sink.log)
	if $(call clock_check,$(CLOCK_BAD_DIR)/15_final.odb,$(CLOCK_BAD_DIR)/sessions,$(CLOCK_BAD_DIR)/clock-tree.rst,clock-insertion-bad) \
	  > $(CLOCK_BAD_DIR)/check.log 2>&1; then echo "clock check passed a delayed sink"; false; fi
	grep -F "aclk: skew" $(CLOCK_BAD_DIR)/check.log | grep -F "to $$(cat $(CLOCK_BAD_DIR)/delayed_sink.txt) at"

# floorplan targets held on the routed layout, its wiring included
check-floorplan-routed: $(FINAL).odb
	$(CHECK_FLOORPLAN) --routed --def $(FINAL).def

# The routed check must reject a copy with one signal wire moved up to met5,
# and a copy cut short.
ROUTED_BAD_DIR := $(CLOCK_CHECK_DIR)_floorplan

check-floorplan-routed-bad: $(FINAL).odb
	@mkdir -p $(ROUTED_BAD_DIR)
	awk '/^NETS /{nets = 1} nets && !moved && sub(/NEW met4 \(/, "NEW met5 (") {moved = 1} {print}' $(FINAL).def > $(ROUTED_BAD_DIR)/met5.def
	if $(CHECK_FLOORPLAN) --routed --def $(ROUTED_BAD_DIR)/met5.def > $(ROUTED_BAD_DIR)/met5.log 2>&1; then \
	  echo "routed floorplan check passed a signal wire on met5"; false; fi
	grep "met5 carries 1 signal net, above met4" $(ROUTED_BAD_DIR)/met5.log
	head -n -200000 $(FINAL).def > $(ROUTED_BAD_DIR)/cut.def
	if $(CHECK_FLOORPLAN) --routed --def $(ROUTED_BAD_DIR)/cut.def > $(ROUTED_BAD_DIR)/cut.log 2>&1; then \
	  echo "routed floorplan check passed a layout cut short"; false; fi
	grep "not read: no END DESIGN" $(ROUTED_BAD_DIR)/cut.log
