# The flow's fix for the adc_data port buffers is a patch for the next full
# build. It is tried on a copy of the whole project with the eco/ patches
# applied, placed through 9_place in its own build folder.
PLACEMENT_FIX_DIR := build/eco_placement
PLACEMENT_FIX_PATCHES := $(ECO_PATCHES)
PLACEMENT_FIX_TREE := $(PLACEMENT_FIX_DIR)/tree
PORT_BUFFER_PORTS := adc_data\[[0-9]+\]
PORT_BUFFER_LIMIT := 20
CHECK_PORT_BUFFERS = python3 scripts/check_port_buffers.py --lef $(CELL_LEF) --ports '$(PORT_BUFFER_PORTS)' --limit $(PORT_BUFFER_LIMIT)

.PHONY: placement-fix placement-fix-base placement-fix-bad

# The copy reads its own source list, so RTL_FILES is not handed down.
placement-fix: $(PLACEMENT_FIX_PATCHES) scripts/check_port_buffers.py
	rm -rf $(PLACEMENT_FIX_TREE)
	mkdir -p $(PLACEMENT_FIX_TREE)
	git ls-files -z | xargs -0 cp --parents -t $(PLACEMENT_FIX_TREE)
	for patch in $(PLACEMENT_FIX_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(PLACEMENT_FIX_TREE) < $$patch || exit 1; done
	@start=$$(date +%s); \
	env -u RTL_FILES $(MAKE) --no-print-directory -C $(PLACEMENT_FIX_TREE) place reports THREADS=$(THREADS) \
	  > $(PLACEMENT_FIX_DIR)/make.log 2>&1 || { tail -30 $(PLACEMENT_FIX_DIR)/make.log; exit 1; }; \
	echo "patched copy placed in $$(( $$(date +%s) - start )) s on $(THREADS) threads"
	$(CHECK_PORT_BUFFERS) --def $(PLACEMENT_FIX_TREE)/build/flow/9_place.def > $(PLACEMENT_FIX_DIR)/port_buffers.rpt \
	  || { cat $(PLACEMENT_FIX_DIR)/port_buffers.rpt; false; }
	@cat $(PLACEMENT_FIX_DIR)/port_buffers.rpt

# With the RTL patch the global placer leaves the adc_data nets alone, so the
# fix is seen at work only on release 1.1's RTL: this copy takes the flow
# patch alone and must match release 1.1 up to the stage that it changes.
placement-fix-base: $(PLACED).odb
	$(MAKE) --no-print-directory placement-fix PLACEMENT_FIX_PATCHES=eco/flow.patch PLACEMENT_FIX_DIR=$(PLACEMENT_FIX_DIR)/base
	cmp $(PLACEMENT_FIX_DIR)/base/tree/build/flow/8_scan_chains.def $(FLOW_DIR)/8_scan_chains.def
	@echo "8_scan_chains.def of the copy is release 1.1's"

# The check must reject release 1.1's placement, whose six adc_data bits
# drive buffers 220 to 350 um inside the core, and a DEF cut short.
placement-fix-bad: $(PLACED).odb scripts/check_port_buffers.py
	@mkdir -p $(PLACEMENT_FIX_DIR)
	if $(CHECK_PORT_BUFFERS) --def $(PLACED).def > $(PLACEMENT_FIX_DIR)/release.rpt 2>&1; then \
	  echo "port buffer check passed release 1.1's placement"; false; fi
	grep -F "port buffers: 6 of 16 pins fail (adc_data[6] adc_data[10] adc_data[12] adc_data[13] adc_data[14] adc_data[15])" \
	  $(PLACEMENT_FIX_DIR)/release.rpt
	head -n -1000 $(PLACED).def > $(PLACEMENT_FIX_DIR)/cut.def
	if $(CHECK_PORT_BUFFERS) --def $(PLACEMENT_FIX_DIR)/cut.def > $(PLACEMENT_FIX_DIR)/cut.rpt 2>&1; then \
	  echo "port buffer check passed a placement cut short"; false; fi
	grep "not read: no END DESIGN" $(PLACEMENT_FIX_DIR)/cut.rpt
