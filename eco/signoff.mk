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

# the hand-off from the ECO's layout, built in the own checks' shadow checkout
eco-handoff: ECO_OWN_VARIABLES = HANDOFF_STAMPS="$(abspath $(HANDOFF_STAMPS) $(ECO_STAMP))"
eco-handoff: $(ECO_TREE)/patched $(ECO_STAMP)
	$(eco_own_tree)
	@$(call eco_own_run,handoff,hand-off from the ECO's layout)

# committed copies of the ECO's views, when asked for
eco-handoff-views: eco-handoff
	cp $(addprefix $(ECO_OWN)/,$(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(HANDOFF_SDC)) $(VIEWS_DIR)/
