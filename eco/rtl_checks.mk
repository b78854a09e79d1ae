RTL_CHECKS_DIR := build/rtl_checks
RELEASE11_TREE := $(RTL_CHECKS_DIR)/release11
TWIN_TREE := $(RTL_CHECKS_DIR)/twin
RTL_CHECK_SECONDS := 300

tree_files = $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES))
engine_files = $(filter %/clk_gate.sv %/twiddle_cordic.sv %/rotation_engine.sv,$(call tree_files,$(1)))
HARNESS_FILES := tb/grenfell_cdr_tb_pkg.sv eco/tests/restart_probe.sv eco/tests/rotation_restart_tb.sv
PROBE_FILES := $(BENCH_FILES) eco/tests/restart_probe.sv

.PHONY: rtl-checks rtl-checks-build eco-bench

# release 1.1's RTL with the assertion alone
$(RELEASE11_TREE)/patched: $(RTL_FILES) eco/tests/release11_assertion.patch
	rm -rf $(RELEASE11_TREE)
	mkdir -p $(RELEASE11_TREE)
	cp -r rtl $(RELEASE11_TREE)/
	patch -p1 --no-backup-if-mismatch -d $(RELEASE11_TREE) < eco/tests/release11_assertion.patch
	touch $@

# the patched RTL clearing the bits on every restart, not only on a stopped pass
$(TWIN_TREE)/patched: $(ECO_TREE)/patched eco/tests/restart_clear.patch
	rm -rf $(TWIN_TREE)
	mkdir -p $(TWIN_TREE)
	cp -r $(ECO_TREE)/rtl $(TWIN_TREE)/
	patch -p1 --no-backup-if-mismatch -d $(TWIN_TREE) < eco/tests/restart_clear.patch
	touch $@

# The twin's harness is built without the source's assertions, so that its runs
# end on the turned word rather than on the first assertion.
rtl-checks-build: $(ECO_TREE)/patched $(RELEASE11_TREE)/patched $(TWIN_TREE)/patched
	$(call simulate_build_assertions,$(RTL_CHECKS_DIR)/harness_patched,rotation_restart_tb,$(call engine_files,$(ECO_TREE)) $(HARNESS_FILES))
	$(call simulate_build_assertions,$(RTL_CHECKS_DIR)/harness_release11,rotation_restart_tb,$(call engine_files,$(RELEASE11_TREE)) $(HARNESS_FILES))
	$(call simulate_build,$(RTL_CHECKS_DIR)/harness_twin,rotation_restart_tb,$(call engine_files,$(TWIN_TREE)) $(HARNESS_FILES),-DSYNTHESIS)
	$(call simulate_build_assertions,$(RTL_CHECKS_DIR)/bench_patched,$(BENCH_TOP),$(call tree_files,$(ECO_TREE)) $(PROBE_FILES))
	$(call simulate_build_assertions,$(RTL_CHECKS_DIR)/bench_release11,$(BENCH_TOP),$(call tree_files,$(RELEASE11_TREE)) $(PROBE_FILES))

# Each run is build:plusargs:restart:verdict. The restart field is the probe's
# state and cycle at the first restart (underscores for spaces, "any" for the
# turn sweeps, which restart many times). A run listed "assert" must stop on
# the idle-gate assertion and on no other; "pass" must close with no failure
# and no assertion; "fail" must close with at least one failure.
RTL_CHECK_RUNS := \
  harness_patched:+case=run:RUN_cycle_1000:pass \
  harness_patched:+case=drain1:DRAIN_cycle_1:pass \
  harness_patched:+case=drain2:DRAIN_cycle_2:pass \
  bench_patched:+test=mode_change_write:RUN_cycle_328:pass \
  harness_release11:+case=run:RUN_cycle_1000:assert \
  harness_release11:+case=drain1:DRAIN_cycle_1:assert \
  harness_release11:+case=drain2:DRAIN_cycle_2:assert \
  bench_release11:+test=mode_change_write:RUN_cycle_328:assert \
  harness_patched:+case=wait_turn:any:pass \
  harness_patched:+case=idle_turn:any:pass \
  harness_release11:+case=wait_turn:any:pass \
  harness_release11:+case=idle_turn:any:pass \
  harness_twin:+case=wait_turn:any:fail \
  harness_twin:+case=idle_turn:any:fail

IDLE_GATE_MESSAGE := angle or twiddle valid bit set while the unit gate is closed

rtl-checks: rtl-checks-build
	@passed=0; failed=0; \
	for run in $(RTL_CHECK_RUNS); do \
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

# the locked bench unchanged on the patched RTL, built as the sign-off builds it, every run of design.json
eco-bench: $(ECO_TREE)/patched
	$(call simulate_build,$(RTL_CHECKS_DIR)/eco_bench,$(BENCH_TOP),$(ECO_RTL_FILES) $(BENCH_FILES))
	@passed=0; failed=0; \
	while read -r args; do \
	  log=$(RTL_CHECKS_DIR)/eco_bench/$$(echo "$$args" | tr -d '+' | tr '=' '_').log; \
	  timeout $(CHECK_SECONDS) $(RTL_CHECKS_DIR)/eco_bench/obj/sim $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed+1)); echo "pass $$args"; \
	  else failed=$$((failed+1)); echo "FAIL $$args (exit $$status, see $$log)"; fi; \
	done < <($(bench_runs)); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# the same runs with every assertion of the patched RTL in force
.PHONY: eco-enable-assertions
eco-enable-assertions: $(ECO_TREE)/patched
	$(call enable_assertions_run,$(RTL_CHECKS_DIR)/eco_enable_assertions,$(ECO_RTL_FILES))

# the same on release 1.1's RTL with the idle-gate assertion alone; only a run that stops a pass may fail
.PHONY: release11-enable-assertions
release11-enable-assertions: $(RELEASE11_TREE)/patched
	$(call enable_assertions_run,$(RTL_CHECKS_DIR)/release11_enable_assertions,$(call tree_files,$(RELEASE11_TREE)))
