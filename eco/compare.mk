ECO_BASE_DEF := $(FINAL).def
ECO_FINAL_DEF := $(ECO_DIR)/7_final.def
ECO_NETS := $(ECO_DIR)/eco_nets.txt
ECO_BASE_GDS := $(GDS)
ECO_FINAL_GDS := $(ECO_DIR)/final.gds
ECO_COMPARE_DIR := $(ECO_DIR)/compare
LAYER_PROPERTIES := $(PLATFORM_DIR)/sky130hd.lyp
PYTHON_EXE ?= python3

.PHONY: eco-compare-def eco-compare-def-bad eco-compare-gds

# Net by net, only the ECO's nets may have new wiring, and no supply shape may
# change. The DEFs are read as they lie and nothing is built for them.
compare_def_nets = python3 scripts/compare_def_nets.py $(ECO_BASE_DEF) $(1) --eco-nets $(ECO_NETS) --lef $(TECH_LEF)

eco-compare-def: scripts/compare_def_nets.py
	@mkdir -p $(ECO_COMPARE_DIR)
	$(call compare_def_nets,$(ECO_FINAL_DEF)) > $(ECO_COMPARE_DIR)/def_nets.rpt; status=$$?; \
	  grep -Ev '^  ' $(ECO_COMPARE_DIR)/def_nets.rpt | grep -v '^changed net .*(listed)' | tail -12; exit $$status

# A copy of the final DEF with one segment of the first net outside the list
# moved by 5 nm, the manufacturing grid, must fail and name that net.
ECO_MOVED_DIR := $(ECO_COMPARE_DIR)/moved

eco-compare-def-bad: scripts/compare_def_nets.py
	@rm -rf $(ECO_MOVED_DIR) && mkdir -p $(ECO_MOVED_DIR)
	awk -v listed=$(ECO_NETS) -v named=$(ECO_MOVED_DIR)/net.txt ' \
	  BEGIN { while ((getline line < listed) > 0) { gsub(/\\/, "", line); eco[line] = 1 } } \
	  /^NETS / { nets = 1 } \
	  nets && /^ +- / { name = $$2; plain = name; gsub(/\\/, "", plain) } \
	  nets && !moved && !(plain in eco) && /^ +NEW met[1-4] \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ { \
	    sub(/\( [0-9]+ /, "( " $$4 + 5 " "); moved = 1; print name > named } \
	  { print }' $(ECO_FINAL_DEF) > $(ECO_MOVED_DIR)/moved.def
	@test -s $(ECO_MOVED_DIR)/net.txt || { echo "no segment moved"; false; }
	@if cmp -s $(ECO_FINAL_DEF) $(ECO_MOVED_DIR)/moved.def; then echo "the copy equals the final DEF"; false; fi
	if $(call compare_def_nets,$(ECO_MOVED_DIR)/moved.def) > $(ECO_MOVED_DIR)/compare.log 2>&1; then \
	  echo "the comparison passed a DEF with a moved wire"; false; fi
	grep -F "changed net $$(cat $(ECO_MOVED_DIR)/net.txt) (NOT LISTED)" $(ECO_MOVED_DIR)/compare.log
	grep -E '^FAIL: 1 nets outside the list changed' $(ECO_MOVED_DIR)/compare.log

# shapes per layer and datatype, for the release record
eco-compare-gds: scripts/compare_gds_layers.py
	@mkdir -p $(ECO_COMPARE_DIR)
	$(PYTHON_EXE) scripts/compare_gds_layers.py $(ECO_BASE_GDS) $(ECO_FINAL_GDS) --layer-names $(LAYER_PROPERTIES) \
	  > $(ECO_COMPARE_DIR)/gds_layers.rpt || { cat $(ECO_COMPARE_DIR)/gds_layers.rpt; false; }
	@cat $(ECO_COMPARE_DIR)/gds_layers.rpt
