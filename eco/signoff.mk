ECO_CONFIG := signoff/grenfell_cdr_eco.toml
ECO_LIST_FILES := --new-cells $(ECO_DIR)/new_cells.txt --removed-cells $(ECO_DIR)/removed_cells.txt --nets $(ECO_DIR)/eco_nets.txt

.PHONY: eco-frozen-list eco-frozen-list-bad

# the [frozen] exceptions and the frozen figures' goals against the ECO stage's lists
eco-frozen-list: $(ECO_DIR)/3_sweep.odb scripts/eco_frozen_list.py
	python3 scripts/eco_frozen_list.py --config $(ECO_CONFIG) $(ECO_LIST_FILES)

# The check must refuse a list of new cells with one cell left out.
eco-frozen-list-bad: $(ECO_DIR)/3_sweep.odb scripts/eco_frozen_list.py
	@mkdir -p $(ECO_DIR)/frozen_list_bad
	head -n -1 $(ECO_DIR)/new_cells.txt > $(ECO_DIR)/frozen_list_bad/new_cells.txt
	if python3 scripts/eco_frozen_list.py --config $(ECO_CONFIG) $(subst $(ECO_DIR)/new_cells.txt,$(ECO_DIR)/frozen_list_bad/new_cells.txt,$(ECO_LIST_FILES)) \
	  > $(ECO_DIR)/frozen_list_bad/check.log 2>&1; then echo "the list check passed a list with a cell left out"; false; fi
	grep "FAIL goal cells_added is" $(ECO_DIR)/frozen_list_bad/check.log

.PHONY: eco-handoff eco-handoff-views

# The hand-off record names the commit whose files the layout was built from:
# the flow's stage stamps, and one of the ECO stage's own files.
ECO_STAMP := $(ECO_DIR)/stamps/eco
ECO_STAMPED := $(sort $(wildcard eco/*.mk eco/*.tcl eco/*.patch eco/*.sha256 scripts/eco_*.py)) $(ECO_CONFIG)

$(ECO_STAMP): $(ECO_STAMPED) FORCE
	$(call stamp,eco)

ECO_OWN_VARIABLES = HANDOFF_STAMPS="$(abspath $(HANDOFF_STAMPS) $(ECO_STAMP))"
eco-own-checks eco-own-checks-extracted: $(ECO_STAMP)

# the hand-off from the ECO's layout, built in the own checks' shadow checkout
eco-handoff: $(ECO_TREE)/patched $(ECO_STAMP)
	$(eco_own_tree)
	@$(call eco_own_run,handoff,hand-off from the ECO's layout)

# committed copies of the ECO's views, when asked for
eco-handoff-views: eco-handoff
	cp $(addprefix $(ECO_OWN)/,$(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)) $(VIEWS_DIR)/

.PHONY: eco-datasheet

# the converter data sheet from the ECO's layout, into the shadow's notes
eco-datasheet: $(ECO_TREE)/patched $(ECO_STAMP)
	$(eco_own_tree)
	@$(call eco_own_run,datasheet,data sheet from the ECO's layout)

.PHONY: eco-port-capacitance eco-port-capacitance-bad

# every adc_data pin at most 5 fF at each corner in the ECO's data sheet reports
PORT_CAPACITANCE_LIMIT := 5.0
port_capacitance = python3 scripts/port_capacitance.py --reports $(1) --modes $(DATASHEET_MODES) --corners $(HANDOFF_CORNERS) \
  --ports '$(PORT_BUFFER_PORTS)' --limit-ff $(PORT_CAPACITANCE_LIMIT)

eco-port-capacitance: eco-datasheet scripts/port_capacitance.py
	$(call port_capacitance,$(ECO_OWN)/$(DATASHEET_DIR))

# The check must refuse release 1.1's reports, whose six far-buffered pins
# give over 30 fF, and a report cut short.
eco-port-capacitance-bad: $(DATASHEET_REPORTS) scripts/port_capacitance.py
	@mkdir -p $(ECO_DIR)/port_capacitance_bad
	if $(call port_capacitance,$(DATASHEET_DIR)) > $(ECO_DIR)/port_capacitance_bad/release.log 2>&1; then \
	  echo "the capacitance check passed release 1.1's data sheet"; false; fi
	grep "over $(PORT_CAPACITANCE_LIMIT) fF" $(ECO_DIR)/port_capacitance_bad/release.log | head -3
	cp $(DATASHEET_REPORTS) $(ECO_DIR)/port_capacitance_bad/
	head -n 3170 $(DATASHEET_DIR)/vdsl_ss_100C_1v60.rpt > $(ECO_DIR)/port_capacitance_bad/vdsl_ss_100C_1v60.rpt
	if $(call port_capacitance,$(ECO_DIR)/port_capacitance_bad) > $(ECO_DIR)/port_capacitance_bad/cut.log 2>&1; then \
	  echo "the capacitance check passed a report cut short"; false; fi
	grep "not read" $(ECO_DIR)/port_capacitance_bad/cut.log

# Release 1.2: release 1.1's layout as the flow rebuilds it, its checksums, the
# ECO stage, the ECO's own checks, the whole sign-off of the ECO's layout, and
# the checks that read its extraction and power. A failing own check does not
# hold back the sign-off, but fails the target at the end.
ECO_CHECKS := eco-logic-checks eco-logic-selftest eco-frozen-list eco-frozen-list-bad eco-splice-bad eco-drc eco-drc-bad \
  eco-compare-def eco-compare-def-bad eco-compare-gds rtl-checks eco-proof placement-fix placement-fix-base placement-fix-bad \
  eco-own-checks eco-own-checks-bad eco-port-capacitance eco-port-capacitance-bad
ECO_CHECKS_EXTRACTED := eco-own-checks-extracted stopped-pass-power-before stopped-pass-power-after stopped-pass-gates \
  stopped-pass-gates-selftest

# An own check that signoff/pending lists under its own name is a listed
# miss: its failure is reported but does not fail the target, and the target
# fails if a listed check passes, since its row must then be removed.
ECO_LISTED_MISSES := $(shell awk '$$1 !~ /:/ { print $$1 }' signoff/pending 2>/dev/null)

.PHONY: signoff
signoff: route gds eco-layout eco-handoff $(ECO_DESIGN)
	@failed=""; passed=""; \
	for target in $(ECO_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target; then passed="$$passed $$target"; else failed="$$failed $$target"; fi; done; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS); status=$$?; \
	for target in $(ECO_CHECKS_EXTRACTED); do \
	  if $(MAKE) --no-print-directory $$target; then passed="$$passed $$target"; else failed="$$failed $$target"; fi; done; \
	unlisted=""; for target in $$failed; do \
	  case " $(ECO_LISTED_MISSES) " in *" $$target "*) echo "own check $$target failed, listed in signoff/pending";; \
	  *) unlisted="$$unlisted $$target";; esac; done; \
	for target in $$passed; do case " $(ECO_LISTED_MISSES) " in *" $$target "*) \
	  echo "own check $$target passed but signoff/pending lists it"; unlisted="$$unlisted $$target";; esac; done; \
	if [ -n "$$unlisted" ]; then echo "own checks failed:$$unlisted"; exit 1; fi; \
	exit $$status

.PHONY: eco-integration-doc eco-picture

# The integration notes' data sheet, pin table and clock insertion from the
# ECO's layout, written in the shadow and copied to doc/ when asked for. The
# insertion table reads the clock tree record of the own checks' clock-tree.
eco-integration-doc: $(ECO_TREE)/patched $(ECO_STAMP)
	$(eco_own_tree)
	test -f $(ECO_OWN)/$(CLOCK_TREE_RECORD) || { echo "no clock tree record of the ECO's layout: run make eco-own-checks"; false; }
	cp $(ECO_OWN)/$(CLOCK_TREE_RECORD) $(ECO_OWN)/runs/clock-tree.rst
	@$(call eco_own_run,integration-doc,integration notes from the ECO's layout)
	cp $(ECO_OWN)/doc/integration.rst doc/integration.rst

# the layout picture of the ECO's final layout
eco-picture: ECO_OWN_VARIABLES += PICTURE_VIEW=routed
eco-picture: $(ECO_TREE)/patched $(ECO_STAMP)
	$(eco_own_tree)
	@$(call eco_own_run,picture,picture of the ECO's layout)
	cp $(ECO_OWN)/$(PICTURE) $(PICTURE)

.PHONY: eco-equiv-release-1.1

# The sign-off's equiv and rtl checks of the ECO's layout against release
# 1.1's netlist and sources must fail at the changed registers. The
# configuration is the ECO's with those two files put back.
ECO_AGAINST_RELEASE := $(ECO_DIR)/against_release_1.1
eco-equiv-release-1.1: $(ECO_DIR)/7_final.odb $(NETLIST)
	@mkdir -p $(ECO_AGAINST_RELEASE)
	sed -e 's#^design = .*#design = "design.json"#' -e 's#^synth = .*#synth = "$(NETLIST)"#' \
	  $(ECO_CONFIG) > $(ECO_AGAINST_RELEASE)/config.toml
	grep -q '^design = "design.json"' $(ECO_AGAINST_RELEASE)/config.toml
	signoff run $(ECO_AGAINST_RELEASE)/config.toml --only equiv,rtl --out $(ECO_AGAINST_RELEASE)/run \
	  > $(ECO_AGAINST_RELEASE)/run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR) ' $(ECO_AGAINST_RELEASE)/run.log; \
	  if [ $$status -eq 0 ]; then echo "equiv and rtl passed the ECO's layout against release 1.1"; exit 1; fi
	grep -E '^FAIL +equiv ' $(ECO_AGAINST_RELEASE)/run.log
	grep -E '^FAIL +rtl ' $(ECO_AGAINST_RELEASE)/run.log
