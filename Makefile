# grenfell-cdr build; tool command lines live in tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

include tools/tools.mk
include flow/flow.mk
include checks.mk
include gatesim.mk
include power.mk
include flow/handoff.mk
include ports.mk

.PHONY: help test bench mutants model vectors ci-flow

help:
	@echo "make test      the checks that CI runs"
	@echo "make bench     sign-off groups lock, design, bench and mutants"
	@echo "make model     reference model self-test"
	@echo "make place     synthesis through placement, one database a stage"
	@echo "make reports   placed timing per mode at the slow corner"
	@echo "make signoff   every stage to GDS, the hand-off, the own checks and the whole sign-off"
	@echo "make picture   doc/layout.png of the placed design (PICTURE_VIEW=routed for the final layout)"
	@echo "make cts       clock tree and hold repair in every mode"
	@echo "make route     global and detailed routing, fill, final database and DEF"
	@echo "make gds       build/flow/final.gds with the kit's cells and the memory"
	@echo "make cts-reports, groute-reports, route-reports   timing per mode behind the tree"
	@echo "make check-scan   the chains traced in the final netlist"
	@echo "make clock-switch-gate, scan-shift-gate   the routed netlist with the extraction's delays"
	@echo "make handoff   GDS, database, netlists, SPEF, LEF, timing models and constraints in build/handoff"
	@echo "make records   copy the hand-off and clock tree records that make signoff renewed in build/records to runs/"
	@echo "make handoff-views   copy the LEF, timing models and constraints to views/ for committing"
	@echo "make datasheet, pin-table, insertion-table   the tables of doc/integration.rst"
	@echo "make fifo-table   only the converter FIFO latency table, from the RTL run"
	@echo "make handoff-selftest   each hand-off check on its bad input"
	@echo "make power-phases, power-tables   power of the load, stream and ADSL2+ runs; tables by unit, class and gate"
	@echo "make power-table-bad   the power table on bad copies of the sign-off's table"
	@echo "make rtl-checks   the rotation engine's restart runs on rtl/, release 1.1's engine and the twin (restart-checks: without release 1.1's)"
	@echo "make mode-change, mode-change-bad   mode changes under traffic in both FIFO settings, on rtl/ and on release 1.3's handling"
	@echo "make port-buffers, port-buffers-bad   adc_data port buffers beside their pins in the placed DEF"
	@echo "make port-capacitance, port-capacitance-bad   adc_data pin capacitance in the data sheet reports"
	@echo "make stopped-pass-power, stopped-pass-gates   power and twiddle gate transitions after a stopped pass"
	@echo "make stopped-pass-gates-selftest   the gate count on bad copies of the power run"

model:
	python3 model/test_model.py

vectors:
	python3 -m model vectors --taps 4
	python3 -m model package

bench:
	rm -rf build/signoff_function
	signoff run signoff/grenfell_cdr.toml --only lock,design,bench,coverage,mutants --out build/signoff_function

ci-flow: place reports early equivalence check-floorplan check-floorplan-selftest

test: model bench ci-flow review-cases reset-structure-bad reset-structure-release-1.2 checks checks-selftest restart-checks

# Cases of the second design review and of the slip revision on the bench
# (v2: core reset and a dropping or repeating FFT, v4: a table reload across
# steps). A case listed as a miss must fail and every other case pass. The
# model's short runs of S1, S3, S5 and V5 must each find that the case does
# not hold; the model exits 1 when one holds or a run misses its steps.
REVIEW_CASES := s1 s2 s3 s4 s5 v2 v4
REVIEW_MISSES :=
REVIEW_DIR := build/review_cases

.PHONY: review-cases
review-cases: synth
	$(call simulate_build,$(REVIEW_DIR),review_cases_tb,$(RTL_FILES) tb/grenfell_cdr_tb_pkg.sv tb/review_cases_tb.sv)
	@passed=0; failed=0; \
	for c in $(REVIEW_CASES); do \
	  timeout 300 $(REVIEW_DIR)/obj/sim +case=$$c +period_ns=12.5805 > $(REVIEW_DIR)/$$c.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(REVIEW_DIR)/$$c.log | tail -1 | cut -d' ' -f2); \
	  case " $(REVIEW_MISSES) " in *" $$c "*) expected=FAIL;; *) expected=PASS;; esac; \
	  if [ "$$verdict" = "$$expected" ]; then passed=$$((passed+1)); echo "$$c: $$verdict as listed"; \
	  else failed=$$((failed+1)); echo "$$c: $$verdict, listed $$expected"; fi; \
	done; \
	timeout 300 python3 -m model review > $(REVIEW_DIR)/model.log 2>&1; model=$$?; \
	if [ $$model -eq 0 ] && [ $$(grep -Ec '^(S1|S3|S5|V5) .* does not hold ' $(REVIEW_DIR)/model.log) -eq 4 ]; then \
	  passed=$$((passed+1)); echo "model: S1, S3, S5 and V5 do not hold, as listed"; \
	else failed=$$((failed+1)); echo "model: exit $$model, see $(REVIEW_DIR)/model.log"; grep -E '^(S1|S3|S5|V5) ' $(REVIEW_DIR)/model.log; fi; \
	if python3 scripts/check_reset_structure.py > $(REVIEW_DIR)/reset_structure.log 2>&1; then passed=$$((passed+1)); echo "s6: reset structure holds"; \
	else failed=$$((failed+1)); echo "s6: reset structure fails, see $(REVIEW_DIR)/reset_structure.log"; fi; \
	echo "review cases: $$passed passed, $$failed failed"; test $$failed -eq 0

# the reset structure check alone, on the synthesized netlist
.PHONY: reset-structure
reset-structure: synth
	@mkdir -p $(REVIEW_DIR)
	python3 scripts/check_reset_structure.py > $(REVIEW_DIR)/reset_structure.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(REVIEW_DIR)/reset_structure.log; exit $$status

# The reset structure check on a netlist with one violation must fail on that
# pair alone, and pass on the copy whose sink both resets clear.
RESET_STRUCTURE_CASE := tests/cases/reset/reset_structure.v

.PHONY: reset-structure-bad
reset-structure-bad:
	@mkdir -p $(REVIEW_DIR)
	@if python3 scripts/check_reset_structure.py $(RESET_STRUCTURE_CASE) --top reset_structure_bad \
	  > $(REVIEW_DIR)/reset_structure_bad.log 2>&1; then echo "reset structure check passed a violation"; false; fi
	grep -Fx "  far_valid_q (1 bit) -> count_q (1 bit): afe_rst_n" $(REVIEW_DIR)/reset_structure_bad.log
	grep -Fx "FAIL: 1 register groups feed a register, clock-gate enable or macro input that their reset does not clear" \
	  $(REVIEW_DIR)/reset_structure_bad.log
	@python3 scripts/check_reset_structure.py $(RESET_STRUCTURE_CASE) --top reset_structure_good \
	  > $(REVIEW_DIR)/reset_structure_good.log 2>&1 || { tail -5 $(REVIEW_DIR)/reset_structure_good.log; false; }
	@echo "reset structure check: the violation fails, the mended copy passes"

# The same check on release 1.2's reset wiring, synthesized from a copy of rtl/
# with RESET_BAD_PATCH applied (about 20 s), must fail with the groups that the
# wiring gives on this RTL.
RESET_RELEASE_DIR := build/reset_release_1_2

.PHONY: reset-structure-release-1.2
reset-structure-release-1.2:
	$(call patched_rtl,$(RESET_RELEASE_DIR))
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RESET_RELEASE_DIR)/synth FLOW_DIR=$(RESET_RELEASE_DIR)/flow \
	  RTL_FILES="$(addprefix $(RESET_RELEASE_DIR)/,$(RTL_FILES))" > $(RESET_RELEASE_DIR)/synth.log 2>&1 \
	  || { tail -20 $(RESET_RELEASE_DIR)/synth.log; false; }
	@if python3 scripts/check_reset_structure.py $(RESET_RELEASE_DIR)/synth/$(DESIGN_TOP).v \
	  > $(RESET_RELEASE_DIR)/reset_structure.log 2>&1; then echo "reset structure check passed release 1.2's reset wiring"; false; fi
	grep -Fx "FAIL: 93 register groups feed a register, clock-gate enable or macro input that their reset does not clear" \
	  $(RESET_RELEASE_DIR)/reset_structure.log

# Every stage to GDS, the project's own checks, then the whole sign-off. It runs
# outside CI and takes about an hour. A failing own check does not hold back
# the sign-off, but fails the target at the end. The reset tests run within
# checks and checks-selftest.
OWN_CHECKS := check-scan route-reports checks checks-selftest review-cases scan-shift scan-selftest \
  clock-tree clock-insertion-bad check-floorplan-routed check-floorplan-routed-bad handoff-selftest \
  rtl-checks port-buffers port-buffers-bad port-capacitance port-capacitance-bad \
  reset-structure-bad reset-structure-release-1.2

# checks on the netlist with the delays of the sign-off's extraction, and the
# power tables and stopped-pass run, which read the sign-off's power check,
# therefore run after it
OWN_CHECKS_EXTRACTED := clock-switch-gate scan-shift-gate gate-selftest power-phases power-tables power-table-bad \
  stopped-pass-power stopped-pass-gates stopped-pass-gates-selftest

# The run records that the sign-off's targets renew are written to build/records,
# so that make signoff leaves the checkout as it found it; make records copies
# them into runs/. The hand-off target renews one block of its record in place.
RECORDS_DIR := build/records
HANDOFF_RECORD := $(RECORDS_DIR)/handoff.rst
CLOCK_TREE_RECORD := $(RECORDS_DIR)/clock-tree.rst

.PHONY: clock-tree records

handoff: $(HANDOFF_RECORD)

$(HANDOFF_RECORD): runs/handoff.rst
	@mkdir -p $(@D)
	cp $< $@

# clock insertion and skew as make clock-insertion checks them
clock-tree: $(FINAL).odb $(SRAM_LIB) flow/clock_insertion.tcl scripts/clock_tree_table.py
	@mkdir -p $(RECORDS_DIR)
	$(call clock_check,$(FINAL).odb,$(CLOCK_CHECK_DIR),$(CLOCK_TREE_RECORD),clock-tree)

records:
	cp $(HANDOFF_RECORD) $(CLOCK_TREE_RECORD) runs/

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# An own check that signoff/pending lists under its own name is a listed
# miss: its failure is reported but does not fail the target, and the target
# fails if a listed check passes, since its row must then be removed.
LISTED_MISSES := $(shell awk '$$1 !~ /:/ { print $$1 }' signoff/pending 2>/dev/null)

# make -n runs the recipe below for the sake of its sub-makes, so the sign-off
# is only printed then
dry_run = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo )

.PHONY: signoff
signoff: route gds handoff
	@failed=""; passed=""; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then passed="$$passed $$target"; else failed="$$failed $$target"; fi; done; \
	$(dry_run)signoff run signoff/grenfell_cdr.toml $(SIGNOFF_FLAGS); status=$$?; \
	for target in $(OWN_CHECKS_EXTRACTED); do \
	  if $(MAKE) --no-print-directory $$target; then passed="$$passed $$target"; else failed="$$failed $$target"; fi; done; \
	unlisted=""; for target in $$failed; do \
	  case " $(LISTED_MISSES) " in *" $$target "*) echo "own check $$target failed, listed in signoff/pending";; \
	  *) unlisted="$$unlisted $$target";; esac; done; \
	for target in $$passed; do case " $(LISTED_MISSES) " in *" $$target "*) \
	  echo "own check $$target passed but signoff/pending lists it"; unlisted="$$unlisted $$target";; esac; done; \
	if [ -n "$$unlisted" ]; then echo "own checks failed:$$unlisted"; exit 1; fi; \
	exit $$status
