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
