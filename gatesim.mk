# Clock switch and scan shift on the routed netlist, with the delays of the
# sign-off's extraction at the slow, typical and fast corners. The extraction is
# the sign-off's own, so these checks run after it (see OWN_CHECKS_EXTRACTED).
GATE_NETLIST := $(FLOW_DIR)/15_final.v
GATE_LAYOUT := $(FLOW_DIR)/15_final.def
GATE_PARASITICS := build/signoff/$(DESIGN_TOP)/parasitics
GATE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
GATE_BAD_CORNER := ss_100C_1v60
GATE_SDF_DIR := build/gls_sdf
GATE_SECONDS := 1200

.PHONY: gate-sdf clock-switch-gate clock-switch-gate-bad clock-switch-gate-duty scan-shift-gate scan-shift-gate-bad \
  gate-selftest

# delays per corner
gate-sdf: $(GATE_CORNERS:%=$(GATE_SDF_DIR)/%.sdf)

# An extraction older than the layout belongs to another netlist. A missing
# one is named by the recipe, so it is a prerequisite only where it exists.
define gate_sdf_rule
$(GATE_SDF_DIR)/$(1).sdf: $(wildcard $(GATE_PARASITICS)/$(1).spef)
endef
$(foreach corner,$(GATE_CORNERS),$(eval $(call gate_sdf_rule,$(corner))))

$(GATE_SDF_DIR)/%.sdf: $(GATE_NETLIST) $(GATE_LAYOUT) scripts/write_sdf.tcl
	@mkdir -p $(GATE_SDF_DIR)
	@test -f $(GATE_PARASITICS)/$*.spef || { echo "no $(GATE_PARASITICS)/$*.spef: run the sign-off's extraction first"; false; }
	@test $(GATE_PARASITICS)/$*.spef -nt $(GATE_LAYOUT) \
	  || { echo "$(GATE_PARASITICS)/$*.spef is older than $(GATE_LAYOUT): run the sign-off's extraction first"; false; }
	NETLIST=$(GATE_NETLIST) SPEF=$(GATE_PARASITICS)/$*.spef SDF=$@.partial TOP=$(DESIGN_TOP) \
	  CORNER_LIB=$(dir $(SLOW_LIB))sky130_fd_sc_hd__$*.lib MACRO_LIBS=$(SRAM_KIT_LIB) \
	  timeout $(GATE_SECONDS) sta -no_splash -threads $(THREADS) -exit scripts/write_sdf.tcl > $(GATE_SDF_DIR)/$*.log 2>&1 \
	  || { grep -v '^Warning' $(GATE_SDF_DIR)/$*.log | tail -20; false; }
	grep -E '^(sdf written|unannotated)' $(GATE_SDF_DIR)/$*.log
	mv $@.partial $@

# netlist without fill cells, and the probe points found in it
# $(call gate_netlist,folder[,option])
gate_netlist = mkdir -p $(1) && python3 scripts/gate_netlist.py $(2) $(GATE_NETLIST) $(1)/netlist.v $(1)/probe_points.svh

# one run per corner, each to its closing line; the folder holds the netlist
# $(call gate_runs,folder,top,bench,plusargs,corners)
define gate_runs
	@failed=0; \
	for corner in $(5); do \
	  mkdir -p $(1)/$$corner; \
	  echo "$$corner:"; \
	  timeout $(GATE_SECONDS) $(call simulate_timed,$(1)/$$corner,$(2),$(GATE_SDF_DIR)/$$corner.sdf,-I$(1) $(1)/netlist.v $(3),$(4)); \
	  status=$$?; \
	  if [ $$status -ne 0 ]; then tail -20 $(1)/$$corner/run.log; echo "simulation exit $$status"; failed=1; continue; fi; \
	  $(call timed_annotation,$(1)/$$corner) || failed=1; \
	  grep -E '^(duty|clk_v high) ' $(1)/$$corner/run.log; \
	  { $(call check_closing,$(1)/$$corner/run.log); } || failed=1; \
	done; \
	test $$failed -eq 0
endef

# clock switch: the source bench reads nets of the RTL that the netlist does not
# keep, so the netlist has its own bench with the same switches and pin-level checks
CLOCK_SWITCH_GATE_BENCH := tb/bus_driver.sv tb/clock_pulse_probe_gate.sv tb/clock_duty_probe_gate.sv \
  tb/clock_switch_gate_tb.sv

clock-switch-gate: gate-sdf
	$(call gate_netlist,build/gls_clock_switch)
	$(call gate_runs,build/gls_clock_switch,clock_switch_gate_tb,$(CLOCK_SWITCH_GATE_BENCH),,$(GATE_CORNERS))

# the core mux's output gates take the select terms ahead of their synchronizers
clock-switch-gate-bad: gate-sdf
	$(call gate_netlist,build/gls_clock_switch_bad,--unsynchronized-mux u_core_mux)
	$(call gate_runs,build/gls_clock_switch_bad,clock_switch_gate_tb,$(CLOCK_SWITCH_GATE_BENCH),,$(GATE_BAD_CORNER))

# The cells ahead of the core mux lengthen its high phase, so at half the period
# on clk_v its low phase is short of the limit. A clk_v high time of CLK_V_HIGH
# at the pin must bring both phases of every clk_v window to CORE_PULSE_LIMIT.
CLK_V_HIGH ?= 6.148
CORE_PULSE_LIMIT := 6.29
core_duty_limit = awk -v limit=$(CORE_PULSE_LIMIT) '/^duty (start|VDSL2) clk_v / { windows++; print; \
  if ($$(NF - 1) == 0) short++; \
  for (i = 1; i < NF; i++) if ($$i == "shortest" && ($$(i + 1) < limit || $$(i + 3) < limit)) short++ } \
  END { if (windows != 2 || short) { print "a clk_v window without cycles, or core mux phases under " limit " ns"; exit 1 } }' $(1)

clock-switch-gate-duty: gate-sdf
	$(call gate_netlist,build/gls_clock_switch_duty)
	$(call gate_runs,build/gls_clock_switch_duty,clock_switch_gate_tb,$(CLOCK_SWITCH_GATE_BENCH),+clk_v_high=$(CLK_V_HIGH),$(GATE_BAD_CORNER))
	@$(call core_duty_limit,build/gls_clock_switch_duty/$(GATE_BAD_CORNER)/run.log)

# scan shift: the source bench with the chain lengths of the stitching report
scan-shift-gate: gate-sdf $(SCAN_CHAIN_LIST)
	$(call gate_netlist,build/gls_scan_shift)
	$(call scan_lengths,$(SCAN_CHAIN_LIST)) > build/gls_scan_shift/lengths.args
	$(call gate_runs,build/gls_scan_shift,scan_shift_tb,$(SCAN_SHIFT_BENCH),$$(cat build/gls_scan_shift/lengths.args),$(GATE_CORNERS))

# two neighbouring scan registers with their scan inputs swapped
scan-shift-gate-bad: gate-sdf $(SCAN_CHAIN_LIST)
	$(call gate_netlist,build/gls_scan_shift_bad,--swap-scan-pair)
	$(call scan_lengths,$(SCAN_CHAIN_LIST)) > build/gls_scan_shift_bad/lengths.args
	$(call gate_runs,build/gls_scan_shift_bad,scan_shift_tb,$(SCAN_SHIFT_BENCH),$$(cat build/gls_scan_shift_bad/lengths.args),$(GATE_BAD_CORNER))

gate-selftest:
	$(call bad_inputs,build/gls_selftest,clock-switch-gate-bad scan-shift-gate-bad)
