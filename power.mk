# Power by unit, class and clock gate, read from the sign-off's power check.
# The sign-off's own run covers the whole workload window. The secondary
# configurations each take the main one and change only [power]: the window of
# the coefficient load, the window of the stream, and the ADSL2+ workload.
# They read the final layout as it stands and build nothing.
POWER_LIB := $(dir $(SLOW_LIB))sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_DIR := build/power_tables
POWER_MAIN_RUN := build/signoff/$(DESIGN_TOP)
POWER_RUNS := load stream adsl
POWER_SECONDS := 3600

power_config = signoff/grenfell_cdr_$(if $(filter adsl,$(1)),adsl_power,power_$(1)).toml

# $(call power_table,run folder,configuration,title,table)
power_table = python3 scripts/power_table.py $(1) --config $(2) --liberty $(POWER_LIB) --title "$(3)" --output $(4)

.PHONY: power-phases power-tables power-table-bad

# about four minutes each, side by side
power-phases:
	{ $(foreach run,$(POWER_RUNS),( timeout $(POWER_SECONDS) signoff run $(call power_config,$(run)) --only power \
	  --out build/power_$(run) > build/power_$(run).log 2>&1; echo "$(run): exit $$?" ) & ) wait; }
	@failed=0; for run in $(POWER_RUNS); do grep -E '^(PASS|FAIL) +power ' build/power_$$run.log; \
	  grep -Eq '^PASS +power ' build/power_$$run.log || { echo "$$run: no passing power check"; failed=1; }; \
	done; exit $$failed

power-tables:
	@mkdir -p $(POWER_DIR)
	$(call power_table,$(POWER_MAIN_RUN),signoff/grenfell_cdr.toml,Whole workload window,$(POWER_DIR)/whole.rst)
	$(foreach run,$(POWER_RUNS),$(call power_table,build/power_$(run),$(call power_config,$(run)),Power run $(run),$(POWER_DIR)/$(run).rst) && ) true

# Each bad copy of the sign-off's table must be refused with its own message:
# one with the last rows left out, one cut inside a line, one with a clock
# inverter's power doubled (the total no longer matches) and a run with no table.
POWER_BAD_DIR := $(POWER_DIR)/bad

power-table-bad:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	@for case in short cut doubled none; do \
	  mkdir -p $(POWER_BAD_DIR)/$$case/power $(POWER_BAD_DIR)/$$case/layout; \
	  ln -s $(abspath $(POWER_MAIN_RUN))/report.json $(POWER_BAD_DIR)/$$case/report.json; \
	  ln -s $(abspath $(POWER_MAIN_RUN))/layout/final.def $(POWER_BAD_DIR)/$$case/layout/final.def; \
	done
	head -n -100 $(POWER_MAIN_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/short/power/instances.tsv
	head -c -40 $(POWER_MAIN_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/cut/power/instances.tsv
	awk -F'\t' -v OFS='\t' 'NR > 1 && $$2 ~ /clkinv_16$$/ && !done { $$6 = 2 * $$6; done = 1 } 1' \
	  $(POWER_MAIN_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/doubled/power/instances.tsv
	@for case in short:"not in the table" cut:"unparsed" doubled:"but the check gives power_mw" none:"no such file"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if $(call power_table,$(POWER_BAD_DIR)/$$name,signoff/grenfell_cdr.toml,bad,$(POWER_BAD_DIR)/$$name.rst) \
	    2> $(POWER_BAD_DIR)/$$name.log; then echo "power table passed the $$name table"; exit 1; fi; \
	  grep -F "$$message" $(POWER_BAD_DIR)/$$name.log || { echo "$$name: refused without '$$message'"; cat $(POWER_BAD_DIR)/$$name.log; exit 1; }; \
	done
	@echo "power table refused every bad table"

# Power after a stopped pass on the final layout, and the transitions of each
# twiddle stage gate's clock in the run's window, where every gate must stay
# closed. About five minutes.
STOPPED_PASS_CONFIG := signoff/grenfell_cdr_stopped_pass_power.toml
STOPPED_PASS_RUN := build/power_stopped_pass
STOPPED_PASS_BAD_DIR := $(STOPPED_PASS_RUN)_bad

.PHONY: stopped-pass-power stopped-pass-gates stopped-pass-gates-selftest

stopped-pass-power:
	@timeout $(POWER_SECONDS) signoff run $(STOPPED_PASS_CONFIG) --only power --out $(STOPPED_PASS_RUN) -j $(THREADS) \
	  > $(STOPPED_PASS_RUN).log 2>&1; status=$$?; grep -E '^(PASS|FAIL) +power |^figures:' $(STOPPED_PASS_RUN).log; exit $$status

stopped-pass-gates:
	python3 scripts/gate_toggles.py $(STOPPED_PASS_RUN) --expect closed

# The count must refuse copies of the run with the first twiddle gate's clock
# at 1e8 transitions a second (12 in the window), with no activity file, and
# with the report cut short.
TWIDDLE_GATE_CLOCK := set "::so::activity\(u_gate_rot_twiddle[0-9]+\.u_icg\w*\.GCLK\)" \{

stopped-pass-gates-selftest:
	@rm -rf $(STOPPED_PASS_BAD_DIR) && mkdir -p $(STOPPED_PASS_BAD_DIR)/toggling/activity $(STOPPED_PASS_BAD_DIR)/missing $(STOPPED_PASS_BAD_DIR)/cut/activity
	cp $(STOPPED_PASS_RUN)/report.json $(STOPPED_PASS_BAD_DIR)/toggling/
	cp $(STOPPED_PASS_RUN)/report.json $(STOPPED_PASS_BAD_DIR)/missing/
	cp $(STOPPED_PASS_RUN)/activity/activity.tcl $(STOPPED_PASS_BAD_DIR)/cut/activity/
	sed -E '0,/^($(TWIDDLE_GATE_CLOCK))\S+ /s//\1100000000.0 /' $(STOPPED_PASS_RUN)/activity/activity.tcl \
	  > $(STOPPED_PASS_BAD_DIR)/toggling/activity/activity.tcl
	grep -Eq '^$(TWIDDLE_GATE_CLOCK)100000000.0 ' $(STOPPED_PASS_BAD_DIR)/toggling/activity/activity.tcl
	head -c $$(( $$(wc -c < $(STOPPED_PASS_RUN)/report.json) / 2 )) $(STOPPED_PASS_RUN)/report.json \
	  > $(STOPPED_PASS_BAD_DIR)/cut/report.json
	@for case in toggling:"FAIL: expected every gate closed" missing:"no such file" cut:"not read"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if python3 scripts/gate_toggles.py $(STOPPED_PASS_BAD_DIR)/$$name --expect closed > $(STOPPED_PASS_BAD_DIR)/$$name.log 2>&1; then \
	    echo "the gate count passed the $$name run"; exit 1; fi; \
	  grep -F "$$message" $(STOPPED_PASS_BAD_DIR)/$$name.log \
	    || { echo "$$name: refused without '$$message'"; cat $(STOPPED_PASS_BAD_DIR)/$$name.log; exit 1; }; \
	done
	@echo "the gate count refused every bad run"
