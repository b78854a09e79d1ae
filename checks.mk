CHECKS_DIR := build/checks
CHECK_RTL := $(shell cat rtl/files.f)
CHECK_SECONDS := 150

.PHONY: checks clock-switch clock-switch-bad-hold clock-switch-bad-mux pilot-latency pilot-latency-bad \
  four-state four-state-bad fifo-latency fifo-latency-bad enable-assertions

checks: clock-switch pilot-latency four-state fifo-latency enable-assertions

# a run passes only on its closing line with no failure
check_closing = grep -E '^(pass|FAIL) ' $(1); grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1; \
  grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1 | grep -q ' 0 failed$$'

# $(call run_bench,folder,plusargs)
run_bench = timeout $(CHECK_SECONDS) $(1)/obj/sim $(2) > $(1)/run.log 2>&1; status=$$?; \
  if [ $$status -ne 0 ]; then tail -20 $(1)/run.log; echo "simulation exit $$status"; false; fi

# each *-bad target runs its check on a broken input and must fail
# a broken copy of one source under build, and the file list with it in place
# $(call broken_copy,folder,source,sed script,text that proves the edit)
broken_copy = mkdir -p $(1) && sed -e $(3) $(2) > $(1)/$(notdir $(2)) && grep -q $(4) $(1)/$(notdir $(2))
with_copy = $(patsubst $(2),$(1)/$(notdir $(2)),$(CHECK_RTL))

# a patch that must apply exactly: $(call apply_patch,tree,patch[,-R])
apply_patch = patch -p1 $(3) --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath $(2))

# clock switch under traffic
CLOCK_SWITCH_BENCH := tb/bus_driver.sv tb/clock_switch_tb.sv

define clock_switch_run
	$(call simulate_build,$(1),clock_switch_tb,$(2) $(CLOCK_SWITCH_BENCH))
	$(call run_bench,$(1),)
	@$(call check_closing,$(1)/run.log)
endef

clock-switch:
	$(call clock_switch_run,$(CHECKS_DIR)/clock_switch,$(CHECK_RTL))

# streams not held around the switch
clock-switch-bad-hold:
	$(call broken_copy,$(CHECKS_DIR)/clock_switch_bad_hold,rtl/mode_switch.sv,"s/assign stream_hold = hold_q;/assign stream_hold = 1'b0;/","stream_hold = 1'b0")
	$(call clock_switch_run,$(CHECKS_DIR)/clock_switch_bad_hold,$(call with_copy,$(CHECKS_DIR)/clock_switch_bad_hold,rtl/mode_switch.sv))

# clk_v passes the core mux whatever the select
clock-switch-bad-mux:
	$(call broken_copy,$(CHECKS_DIR)/clock_switch_bad_mux,rtl/clk_glitch_free_mux.sv,"s/\.A2 (enable0_q)/.A2 (1'b1)/","A2 (1'b1)")
	$(call clock_switch_run,$(CHECKS_DIR)/clock_switch_bad_mux,$(call with_copy,$(CHECKS_DIR)/clock_switch_bad_mux,rtl/clk_glitch_free_mux.sv))

# pilot bin to NCO increment in both modes; the bad run sets the limit below the design's figure
PILOT_LATENCY_BENCH := tb/bus_driver.sv tb/pilot_latency_tb.sv

pilot-latency:
	$(call simulate_build,$(CHECKS_DIR)/pilot_latency,pilot_latency_tb,$(CHECK_RTL) $(PILOT_LATENCY_BENCH))
	$(call run_bench,$(CHECKS_DIR)/pilot_latency,)
	@$(call check_closing,$(CHECKS_DIR)/pilot_latency/run.log)

pilot-latency-bad:
	$(call simulate_build,$(CHECKS_DIR)/pilot_latency_bad,pilot_latency_tb,-DPILOT_LIMIT=9 $(CHECK_RTL) $(PILOT_LATENCY_BENCH))
	$(call run_bench,$(CHECKS_DIR)/pilot_latency_bad,)
	@$(call check_closing,$(CHECKS_DIR)/pilot_latency_bad/run.log)

# four-state run from an unknown start, memories as the kit's model
FOUR_STATE_BENCH := tb/bus_driver.sv tb/four_state_tb.sv

define four_state_run
	mkdir -p $(1) && timeout $(CHECK_SECONDS) $(call simulate_four_state,$(1),four_state_tb,$(2) $(or $(3),$(FOUR_STATE_BENCH)))
	@$(call check_closing,$(1)/run.log)
endef

four-state:
	$(call four_state_run,$(CHECKS_DIR)/four_state,$(CHECK_RTL))

# mode_ack without its reset value
four-state-bad:
	$(call broken_copy,$(CHECKS_DIR)/four_state_bad,rtl/mode_switch.sv,"/mode_q   <= 1'b0;/d","mode_q   <= mode_seen")
	$(call four_state_run,$(CHECKS_DIR)/four_state_bad,$(call with_copy,$(CHECKS_DIR)/four_state_bad,rtl/mode_switch.sv))

# converter FIFO latency against the interface rule, both FIFOs, modes and settings
FIFO_LATENCY_BENCH := tb/grenfell_cdr_tb_pkg.sv tb/bus_driver.sv tb/fifo_latency_tb.sv

define fifo_latency_run
	$(call simulate_build,$(1),fifo_latency_tb,$(2) $(FIFO_LATENCY_BENCH))
	$(call run_bench,$(1),)
	@$(call check_closing,$(1)/run.log)
endef

fifo-latency:
	$(call fifo_latency_run,$(CHECKS_DIR)/fifo_latency,$(CHECK_RTL))

# elastic start level one entry higher
fifo-latency-bad:
	$(call broken_copy,$(CHECKS_DIR)/fifo_latency_bad,rtl/converter_fifo.sv,"s/ELASTIC_LEVEL = 8;/ELASTIC_LEVEL = 9;/","ELASTIC_LEVEL = 9;")
	$(call fifo_latency_run,$(CHECKS_DIR)/fifo_latency_bad,$(call with_copy,$(CHECKS_DIR)/fifo_latency_bad,rtl/converter_fifo.sv))

# every run of the locked bench, built as the sign-off builds it but with the
# source's assertions in force, and run from the root with the first clock's period
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
bench_runs = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# a run passes on BENCH PASS as its last verdict, with no failure or simulator error
define enable_assertions_run
	$(call simulate_build_assertions,$(1),$(BENCH_TOP),$(2) $(BENCH_FILES))
	@[ -n "$$($(bench_runs))" ] || { echo "no bench runs in design.json"; false; }
	@passed=0; failed=0; \
	while read -r args; do \
	  log=$(1)/$$(echo "$$args" | tr -d '+' | tr ' ' ',').log; \
	  timeout $(CHECK_SECONDS) $(1)/obj/sim $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed+1)); echo "pass $$args"; \
	  else \
	    failed=$$((failed+1)); echo "FAIL $$args (exit $$status, see $$log)"; grep -E -m 3 'BENCH FAIL|%Error|Assertion failed' $$log; \
	  fi; \
	done < <($(bench_runs)) > $(1)/run.log; \
	echo "$$passed passed, $$failed failed" >> $(1)/run.log
	@$(call check_closing,$(1)/run.log)
endef

enable-assertions:
	$(call enable_assertions_run,$(CHECKS_DIR)/enable_assertions,$(CHECK_RTL))

# Bad inputs, each a broken copy of one source with a clock enable narrowed too
# far. Name one in ENABLE_ASSERTIONS_BAD and give its source, sed script and
# the text that proves the edit; its target is enable-assertions-bad-NAME.
ENABLE_ASSERTIONS_BAD := farrow rotation

# the delay stage not clocked for an output made without a shift
ENABLE_BAD_farrow_SOURCE := rtl/farrow.sv
ENABLE_BAD_farrow_EDIT := "s/assign stage_enable\[0\] = emit;/assign stage_enable[0] = emit \&\& in_shift;/"
ENABLE_BAD_farrow_PROOF := "stage_enable\[0\] = emit && in_shift;"

# operands of bus turns left behind a closed gate
ENABLE_BAD_rotation_SOURCE := rtl/rotation_engine.sv
ENABLE_BAD_rotation_EDIT := "s/assign stage_enable\[OPERAND_GROUP\] = start_operation;/assign stage_enable[OPERAND_GROUP] = issue;/"
ENABLE_BAD_rotation_PROOF := "stage_enable.OPERAND_GROUP. = issue;"

ENABLE_ASSERTIONS_BAD_TARGETS := $(addprefix enable-assertions-bad-,$(ENABLE_ASSERTIONS_BAD))

.PHONY: $(ENABLE_ASSERTIONS_BAD_TARGETS)
$(ENABLE_ASSERTIONS_BAD_TARGETS): enable-assertions-bad-%:
	$(call broken_copy,$(CHECKS_DIR)/enable_assertions_bad_$*,$(ENABLE_BAD_$*_SOURCE),$(ENABLE_BAD_$*_EDIT),$(ENABLE_BAD_$*_PROOF))
	$(call enable_assertions_run,$(CHECKS_DIR)/enable_assertions_bad_$*,$(call with_copy,$(CHECKS_DIR)/enable_assertions_bad_$*,$(ENABLE_BAD_$*_SOURCE)))

# each check fails on its bad input, with its own closing line
CHECK_BAD_INPUTS := clock-switch-bad-hold clock-switch-bad-mux pilot-latency-bad four-state-bad fifo-latency-bad \
  $(ENABLE_ASSERTIONS_BAD_TARGETS)

# every target must fail, after its closing line with at least one failure
# $(call bad_inputs,folder,targets)
define bad_inputs
	@mkdir -p $(1)
	@for target in $(2); do \
	  if $(MAKE) --no-print-directory $$target > $(1)/$$target.log 2>&1; then \
	    echo "$$target passed on a bad input"; exit 1; fi; \
	  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(1)/$$target.log \
	    || { echo "$$target did not run to its closing line"; tail -5 $(1)/$$target.log; exit 1; }; \
	  echo "$$target failed on its bad input"; \
	done
endef

.PHONY: checks-selftest
checks-selftest:
	$(call bad_inputs,$(CHECKS_DIR),$(CHECK_BAD_INPUTS))

# Resets of one domain in mid-traffic, irq across core resets and power-up, and the
# four-state run with the bus reset released first. The bad inputs run them on a copy
# of rtl/ with RESET_BAD_PATCH applied, which must apply exactly.
RESET_CHECKS := reset-crossing four-state-bus-first
RESET_BAD_INPUTS := reset-crossing-bad four-state-bus-first-bad
RESET_BAD_PATCH ?= tests/cases/reset/reset_release_1_2.patch

.PHONY: $(RESET_CHECKS) $(RESET_BAD_INPUTS) reset-selftest
checks: $(RESET_CHECKS)
CHECK_BAD_INPUTS += $(RESET_BAD_INPUTS)

RESET_CROSSING_BENCH := tb/grenfell_cdr_tb_pkg.sv tb/bus_driver.sv tb/converter_model.sv tb/reset_crossing_tb.sv

# runs by name; the power-up runs start from all ones and from random register values
RESET_CROSSING_RUNS := crossing_vdsl crossing_adsl irq_vdsl irq_adsl power_up_ones \
  $(addprefix power_up_seed,1 2 3 4 5 6)
RESET_RUN_crossing_vdsl := +case=crossing +mode=vdsl
RESET_RUN_crossing_adsl := +case=crossing +mode=adsl
RESET_RUN_irq_vdsl := +case=irq +mode=vdsl
RESET_RUN_irq_adsl := +case=irq +mode=adsl
RESET_RUN_power_up_ones := +case=power_up +mode=adsl $(SIMULATION_START_ONES)
$(foreach seed,1 2 3 4 5 6,$(eval RESET_RUN_power_up_seed$(seed) := +case=power_up +mode=adsl \
  $(call simulation_start_random,$(seed))))

# One bench run, which passes on its own closing line with no failure, exit 0 and
# no assertion or simulator error. Its verdict and time go to its .result file,
# with the lines that match the detail pattern and the run's failed verdicts
# where it fails. $(call plusarg_run,folder,name,plusargs,detail pattern)
plusarg_run = start=$$(date +%s); \
  timeout $(CHECK_SECONDS) $(1)/obj/sim $(3) > $(1)/$(2).log 2>&1 < /dev/null; status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1)/$(2).log | tail -1); \
  if [ $$status -eq 0 ] && echo "$$closing" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$' \
    && ! grep -Eq '%Error|Assertion failed' $(1)/$(2).log; then \
    echo "pass $(2) ($(strip $(3))): $$closing, $$seconds s"; \
  else \
    echo "FAIL $(2) ($(strip $(3)), exit $$status, $${closing:-no closing line}, $$seconds s, see $(1)/$(2).log)"; \
    { grep -E '%Error|Assertion failed' $(1)/$(2).log | head -5; \
      grep -E '$(4)' $(1)/$(2).log | head -20; \
      awk '/^(pass|FAIL) / { block = block $$0 "\n"; next } /^[0-9]+ passed, [0-9]+ failed$$/ { printf "%s", block; exit } \
        { block = "" }' $(1)/$(2).log | grep '^FAIL '; } | sed 's/^/  /'; \
  fi > $(1)/$(2).result

# Every run side by side, then their verdicts in order and the closing line.
# $(call plusarg_runs,folder,names,plusargs variable prefix,detail pattern)
define plusarg_runs
	rm -f $(1)/*.result
	@$(foreach run,$(2),( $(call plusarg_run,$(1),$(run),$($(3)$(run)),$(4)) ) & ) wait
	@cat $(foreach run,$(2),$(1)/$(run).result) > $(1)/run.log; \
	passed=$$(grep -c '^pass ' $(1)/run.log); \
	echo "$$passed passed, $$(( $(words $(2)) - passed )) failed" >> $(1)/run.log
	@cat $(1)/run.log
	@grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1)/run.log | tail -1 | grep -q ' 0 failed$$'
endef

RESET_CROSSING_DETAIL := ^(violation|setup)[[:space:]]

define reset_crossing_run
	$(call simulate_build_assertions,$(1),reset_crossing_tb,$(2) $(RESET_CROSSING_BENCH))
	$(call plusarg_runs,$(1),$(RESET_CROSSING_RUNS),RESET_RUN_,$(RESET_CROSSING_DETAIL))
endef

reset-crossing:
	$(call reset_crossing_run,$(CHECKS_DIR)/reset_crossing,$(CHECK_RTL))

# The bus-first run is a copy of the four-state bench made with
# FOUR_STATE_BUS_FIRST_PATCH: afe_rst_n released first, aresetn 151 ns later
# and core_rst_n 400 ns after that. Its pin clocks start high, because in four
# states a rising edge through the core mux while its enables are unknown
# clocks the core, which a clock stopped by the reset never does.
FOUR_STATE_BUS_FIRST_PATCH := tests/cases/reset/four_state_bus_first.patch

# $(call bus_first_bench,folder): the copy in folder/bench
define bus_first_bench
	rm -rf $(1)/bench && mkdir -p $(1)/bench && cp tb/four_state_tb.sv $(1)/bench/
	$(call apply_patch,$(1)/bench,$(FOUR_STATE_BUS_FIRST_PATCH)) \
	  > $(1)/bench.log 2>&1 || { cat $(1)/bench.log; echo "$(FOUR_STATE_BUS_FIRST_PATCH) does not apply to tb/four_state_tb.sv"; false; }
endef
bus_first_files = tb/bus_driver.sv $(1)/bench/four_state_tb.sv

four-state-bus-first:
	$(call bus_first_bench,$(CHECKS_DIR)/four_state_bus_first)
	$(call four_state_run,$(CHECKS_DIR)/four_state_bus_first,$(CHECK_RTL),$(call bus_first_files,$(CHECKS_DIR)/four_state_bus_first))

# $(call patched_rtl,folder[,patch]): the copy in folder/rtl, with RESET_BAD_PATCH
# unless another patch is named
define patched_rtl
	@[ -f "$(or $(2),$(RESET_BAD_PATCH))" ] || { echo "no patch $(or $(2),$(RESET_BAD_PATCH))"; false; }
	rm -rf $(1)/rtl && mkdir -p $(1) && cp -r rtl $(1)/rtl
	$(call apply_patch,$(1),$(or $(2),$(RESET_BAD_PATCH))) \
	  > $(1)/patch.log 2>&1 || { cat $(1)/patch.log; echo "$(or $(2),$(RESET_BAD_PATCH)) does not apply to rtl/"; false; }
endef
patched_files = $$(sed 's|^|$(1)/|' $(1)/rtl/files.f)

reset-crossing-bad:
	$(call patched_rtl,$(CHECKS_DIR)/reset_crossing_bad)
	$(call reset_crossing_run,$(CHECKS_DIR)/reset_crossing_bad,$(call patched_files,$(CHECKS_DIR)/reset_crossing_bad))

four-state-bus-first-bad:
	$(call patched_rtl,$(CHECKS_DIR)/four_state_bus_first_bad)
	$(call bus_first_bench,$(CHECKS_DIR)/four_state_bus_first_bad)
	$(call four_state_run,$(CHECKS_DIR)/four_state_bus_first_bad,$(call patched_files,$(CHECKS_DIR)/four_state_bus_first_bad),$(call bus_first_files,$(CHECKS_DIR)/four_state_bus_first_bad))

reset-selftest:
	$(call bad_inputs,$(CHECKS_DIR)/reset_selftest,$(RESET_BAD_INPUTS))

# Mode changes under traffic, alternately to VDSL2 and to ADSL2+, each requested
# at a drawn phase of afe_clk and of its divided clock. The bench is built once
# and runs each FIFO setting with two seeds, side by side. The bad input runs
# the same on a copy of rtl/ with MODE_CHANGE_BAD_PATCH applied, which must
# apply exactly.
MODE_CHANGE_DIR := $(CHECKS_DIR)/mode_change
MODE_CHANGE_BAD_DIR := $(CHECKS_DIR)/mode_change_bad
MODE_CHANGE_BENCH := tb/bus_driver.sv tb/mode_change_tb.sv
MODE_CHANGE_BAD_PATCH ?= tests/cases/mode_change/release_1_3.patch

# changes each way in a run; at 30, elastic runs can miss release 1.3's overflow
MODE_CHANGE_COUNT := 60

# runs by name: setting_seed
MODE_CHANGE_RUNS := elastic_1 elastic_2 minimum_1 minimum_2

.PHONY: mode-change mode-change-bad
checks: mode-change
CHECK_BAD_INPUTS += mode-change-bad

$(foreach run,$(MODE_CHANGE_RUNS),$(eval MODE_CHANGE_RUN_$(run) := +setting=$(word 1,$(subst _, ,$(run))) \
  +seed=$(word 2,$(subst _, ,$(run))) +changes=$(MODE_CHANGE_COUNT)))
MODE_CHANGE_DETAIL := ^change .* failures? \(

mode-change:
	$(call simulate_build_assertions,$(MODE_CHANGE_DIR),mode_change_tb,$(CHECK_RTL) $(MODE_CHANGE_BENCH))
	$(call plusarg_runs,$(MODE_CHANGE_DIR),$(MODE_CHANGE_RUNS),MODE_CHANGE_RUN_,$(MODE_CHANGE_DETAIL))

mode-change-bad:
	$(call patched_rtl,$(MODE_CHANGE_BAD_DIR),$(MODE_CHANGE_BAD_PATCH))
	$(call simulate_build_assertions,$(MODE_CHANGE_BAD_DIR),mode_change_tb,$(call patched_files,$(MODE_CHANGE_BAD_DIR)) $(MODE_CHANGE_BENCH))
	$(call plusarg_runs,$(MODE_CHANGE_BAD_DIR),$(MODE_CHANGE_RUNS),MODE_CHANGE_RUN_,$(MODE_CHANGE_DETAIL))

# Scan shift through every chain of the routed netlist. It needs the final layout, so it
# stays out of checks and checks-selftest, which CI runs after placement only.
SCAN_NETLIST := $(FLOW_DIR)/15_final.v
SCAN_CHAIN_LIST := $(FLOW_DIR)/scan_chains.txt
SCAN_SHIFT_BENCH := tb/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-bad scan-shift-bad-capture scan-selftest

# chain lengths from the stitching report, as plusargs
scan_lengths = awk '$$1 ~ /^[0-9]+$$/ {printf "+chain%d_length=%d ", $$1, $$2; chains++} END {printf "+chains=%d\n", chains}' $(1)

# $(call scan_shift_run,folder,netlist,plusargs)
define scan_shift_run
	$(call simulate_build,$(1),scan_shift_tb,$(2) $(SCAN_SHIFT_BENCH))
	$(call scan_lengths,$(SCAN_CHAIN_LIST)) > $(1)/lengths.args
	$(call run_bench,$(1),$$(cat $(1)/lengths.args) $(3))
	@$(call check_closing,$(1)/run.log)
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	$(call scan_shift_run,build/scan_shift,$(SCAN_NETLIST),)

# the first scan register in the netlist with its scan input tied low
SCAN_BREAK := 0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'b0)/

scan-shift-bad: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	$(call broken_copy,build/scan_shift_bad,$(SCAN_NETLIST),"$(SCAN_BREAK)","SCD(1'b0)")
	$(call scan_shift_run,build/scan_shift_bad,build/scan_shift_bad/$(notdir $(SCAN_NETLIST)),)

# a capture pulse after the shift, with scan_en low
scan-shift-bad-capture: $(SCAN_NETLIST) $(SCAN_CHAIN_LIST)
	$(call scan_shift_run,build/scan_shift_bad_capture,$(SCAN_NETLIST),+capture_pulse)

SCAN_BAD_INPUTS := scan-shift-bad scan-shift-bad-capture

scan-selftest:
	$(call bad_inputs,build/scan_shift_selftest,$(SCAN_BAD_INPUTS))

# Restart of the rotation engine, on the harness and on the locked bench with
# the probe bound in. Release 1.1's engine is rtl/ with release 1.2's RTL patch
# taken out and the idle-gate assertion put in, and the twin clears the valid
# bits on every restart, not only on a stopped pass. A patch that does not
# apply exactly fails the target. make restart-checks runs the builds of rtl/
# and the twin alone, which read nothing in eco/.
RTL_CHECKS_DIR := build/rtl_checks
RELEASE11_TREE := $(RTL_CHECKS_DIR)/release11
TWIN_TREE := $(RTL_CHECKS_DIR)/twin
RTL_CHECK_SECONDS := 300
RELEASE12_PATCH := eco/rtl.patch
RELEASE11_ASSERTION := tests/cases/restart/release11_assertion.patch
RESTART_CLEAR := tests/cases/restart/restart_clear.patch

tree_files = $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES))
engine_files = $(filter %/clk_gate.sv %/twiddle_cordic.sv %/rotation_engine.sv,$(1))
HARNESS_FILES := tb/grenfell_cdr_tb_pkg.sv tb/restart_probe.sv tb/rotation_restart_tb.sv
PROBE_FILES := $(BENCH_FILES) tb/restart_probe.sv


.PHONY: rtl-checks restart-checks restart-build release11-build

$(RELEASE11_TREE)/patched: $(RTL_FILES) $(RELEASE12_PATCH) $(RELEASE11_ASSERTION)
	rm -rf $(RELEASE11_TREE)
	mkdir -p $(RELEASE11_TREE)
	cp -r rtl $(RELEASE11_TREE)/
	$(call apply_patch,$(RELEASE11_TREE),$(RELEASE12_PATCH),-R)
	$(call apply_patch,$(RELEASE11_TREE),$(RELEASE11_ASSERTION))
	touch $@

$(TWIN_TREE)/patched: $(RTL_FILES) $(RESTART_CLEAR)
	rm -rf $(TWIN_TREE)
	mkdir -p $(TWIN_TREE)
	cp -r rtl $(TWIN_TREE)/
	$(call apply_patch,$(TWIN_TREE),$(RESTART_CLEAR))
	touch $@

# The twin's harness is built without the source's assertions, so that its runs
# end on the turned word rather than on the first assertion.
restart-build: $(TWIN_TREE)/patched
	$(call simulate_build_assertions,$(RTL_CHECKS_DIR)/harness_patched,rotation_restart_tb,$(call engine_files,$(RTL_FILES)) $(HARNESS_FILES))
	$(call simulate_build,$(RTL_CHECKS_DIR)/harness_twin,rotation_restart_tb,$(call engine_files,$(call tree_files,$(TWIN_TREE))) $(HARNESS_FILES),-DSYNTHESIS)
	$(call simulate_build_assertions,$(RTL_CHECKS_DIR)/bench_patched,$(BENCH_TOP),$(RTL_FILES) $(PROBE_FILES))

release11-build: $(RELEASE11_TREE)/patched
	$(call simulate_build_assertions,$(RTL_CHECKS_DIR)/harness_release11,rotation_restart_tb,$(call engine_files,$(call tree_files,$(RELEASE11_TREE))) $(HARNESS_FILES))
	$(call simulate_build_assertions,$(RTL_CHECKS_DIR)/bench_release11,$(BENCH_TOP),$(call tree_files,$(RELEASE11_TREE)) $(PROBE_FILES))

# Each run is build:plusargs:restart:verdict. The restart field is the probe's
# state and cycle at the first restart (underscores for spaces, "any" for the
# turn sweeps, which restart many times). A run listed "assert" must stop on
# the idle-gate assertion and on no other, "pass" must close with no failure
# and no assertion, and "fail" must close with at least one failure.
RESTART_RUNS := \
  harness_patched:+case=run:RUN_cycle_1000:pass \
  harness_patched:+case=drain1:DRAIN_cycle_1:pass \
  harness_patched:+case=drain2:DRAIN_cycle_2:pass \
  bench_patched:+test=mode_change_write:RUN_cycle_329:pass \
  harness_patched:+case=wait_turn:any:pass \
  harness_patched:+case=idle_turn:any:pass \
  harness_twin:+case=wait_turn:any:fail \
  harness_twin:+case=idle_turn:any:fail
RELEASE11_RESTART_RUNS := \
  harness_release11:+case=run:RUN_cycle_1000:assert \
  harness_release11:+case=drain1:DRAIN_cycle_1:assert \
  harness_release11:+case=drain2:DRAIN_cycle_2:assert \
  bench_release11:+test=mode_change_write:RUN_cycle_329:assert \
  harness_release11:+case=wait_turn:any:pass \
  harness_release11:+case=idle_turn:any:pass

IDLE_GATE_MESSAGE := angle or twiddle valid bit set while the unit gate is closed

define restart_runs
	@passed=0; failed=0; \
	for run in $(1); do \
	  IFS=: read -r build args restart expected <<< "$$run"; \
	  folder=$(RTL_CHECKS_DIR)/$$build; log=$$folder/$$(echo "$$args" | tr -d '+' | tr '=' '_').log; \
	  timeout $(RTL_CHECK_SECONDS) $$folder/obj/sim $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; status=$$?; \
	  probe=$$(grep -m 1 '^PROBE restart' $$log); \
	  assertions=$$(grep -c 'Assertion failed' $$log); ours=$$(grep -c 'Assertion failed.*$(IDLE_GATE_MESSAGE)' $$log); \
	  closing=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$|^BENCH (PASS|FAIL)' $$log | tail -1); \
	  seen="exit $$status, $${closing:-no closing line}, $$assertions assertion failures ($$ours idle-gate), $${probe:-no restart}"; \
	  good=0; \
	  if [ "$$restart" != any ] && ! echo "$$probe" | grep -q " in $${restart//_/ },"; then good=0; \
	  elif [ $$expected = assert ]; then \
	    [ $$status -ne 0 ] && [ $$ours -ge 1 ] && [ $$assertions -eq $$ours ] && good=1; \
	  elif [ $$expected = pass ]; then \
	    [ $$status -eq 0 ] && [ $$assertions -eq 0 ] && ! grep -q '%Error' $$log && \
	      echo "$$closing" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$|^BENCH PASS$$' && good=1; \
	  else \
	    [ $$status -eq 0 ] && echo "$$closing" | grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' && good=1; \
	  fi; \
	  if [ $$good -eq 1 ]; then passed=$$((passed+1)); echo "pass $$build $$args: $$expected as listed ($$seen)"; \
	  else failed=$$((failed+1)); echo "FAIL $$build $$args: listed $$expected, $$seen, see $$log"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
endef

restart-checks: restart-build
	$(call restart_runs,$(RESTART_RUNS))

rtl-checks: restart-build release11-build
	$(call restart_runs,$(RESTART_RUNS) $(RELEASE11_RESTART_RUNS))
