# stopped-pass power on release 1.1's layout and on the ECO's
STOPPED_PASS_BEFORE := build/power_stopped_pass
STOPPED_PASS_AFTER := build/power_eco_stopped_pass

.PHONY: stopped-pass-power-before stopped-pass-power-after stopped-pass-gates stopped-pass-gates-selftest

# about five minutes each
# $(call stopped_pass_power,configuration,folder)
stopped_pass_power = timeout $(POWER_SECONDS) signoff run $(1) --only power --out $(2) -j $(THREADS) > $(2).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL) +power |^figures:' $(2).log; exit $$status

stopped-pass-power-before:
	@$(call stopped_pass_power,signoff/grenfell_cdr_stopped_pass_power.toml,$(STOPPED_PASS_BEFORE))

stopped-pass-power-after:
	@$(call stopped_pass_power,signoff/grenfell_cdr_eco_stopped_pass_power.toml,$(STOPPED_PASS_AFTER))

# transitions of each twiddle stage gate's clock in a power run's window:
# make stopped-pass-gates [POWER_RUN=folder] [GATES_EXPECTED=closed|open|any]
POWER_RUN ?= $(STOPPED_PASS_AFTER)
GATES_EXPECTED ?= closed

stopped-pass-gates:
	python3 scripts/gate_toggles.py $(POWER_RUN) --expect $(GATES_EXPECTED)

# release 1.1's run is the bad input: a twiddle gate toggles after the restart
stopped-pass-gates-selftest:
	@python3 scripts/gate_toggles.py $(STOPPED_PASS_BEFORE) --expect closed; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "stopped-pass-gates gave exit $$status on release 1.1's run, not 1"; exit 1; fi; \
	  echo "stopped-pass-gates failed on release 1.1's run, where a twiddle gate toggles"
