# adc_data: port buffers beside the pins, and the pin capacitance that the converter sees
PORT_BUFFER_PORTS := adc_data\[[0-9]+\]
PORT_BUFFER_LIMIT := 20
PORT_BUFFERS_DIR := build/port_buffers
CHECK_PORT_BUFFERS = python3 scripts/check_port_buffers.py --lef $(CELL_LEF) --ports '$(PORT_BUFFER_PORTS)' --limit $(PORT_BUFFER_LIMIT)

.PHONY: port-buffers port-buffers-bad port-capacitance port-capacitance-bad

# every adc_data pin drives only buffers within 20 um of its shape
port-buffers: $(PLACED).odb scripts/check_port_buffers.py
	@mkdir -p $(PORT_BUFFERS_DIR)
	@$(CHECK_PORT_BUFFERS) --def $(PLACED).def > $(PORT_BUFFERS_DIR)/placed.rpt; status=$$?; \
	  cat $(PORT_BUFFERS_DIR)/placed.rpt; exit $$status

# The check must refuse a copy of the placed DEF with the first buffer that
# the check reaches moved to the middle of the die, and a DEF cut short.
PORT_BUFFERS_BAD_DIR := $(PORT_BUFFERS_DIR)/bad

port-buffers-bad: $(PLACED).odb scripts/check_port_buffers.py
	@rm -rf $(PORT_BUFFERS_BAD_DIR) && mkdir -p $(PORT_BUFFERS_BAD_DIR)
	$(CHECK_PORT_BUFFERS) --def $(PLACED).def > $(PORT_BUFFERS_BAD_DIR)/placed.rpt || true
	sed -nE 's/^(adc_data\[[0-9]+\]): ([^ ]+) \([a-z0-9_]+\) [0-9.]+ um.*/\1 \2/p' $(PORT_BUFFERS_BAD_DIR)/placed.rpt \
	  | head -1 > $(PORT_BUFFERS_BAD_DIR)/moved.txt
	@test -s $(PORT_BUFFERS_BAD_DIR)/moved.txt || { echo "no adc_data pin reaches a buffer in $(PLACED).def"; false; }
	read -r port buffer < $(PORT_BUFFERS_BAD_DIR)/moved.txt; \
	awk -v buffer="$$buffer" '/^DIEAREA / { x = int($$7 / 2); y = int($$8 / 2) } /^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 == buffer && sub(/PLACED \( -?[0-9]+ -?[0-9]+ \)/, "PLACED ( " x " " y " )") { moved = 1 } \
	  { print } END { exit !moved }' $(PLACED).def > $(PORT_BUFFERS_BAD_DIR)/moved.def
	read -r port buffer < $(PORT_BUFFERS_BAD_DIR)/moved.txt; \
	if $(CHECK_PORT_BUFFERS) --def $(PORT_BUFFERS_BAD_DIR)/moved.def > $(PORT_BUFFERS_BAD_DIR)/moved.rpt 2>&1; then \
	  echo "port buffer check passed $$buffer in the middle of the die"; false; fi; \
	grep -F "$$port: FAIL, $$buffer (" $(PORT_BUFFERS_BAD_DIR)/moved.rpt | grep " um from the pin"
	head -n -1000 $(PLACED).def > $(PORT_BUFFERS_BAD_DIR)/cut.def
	if $(CHECK_PORT_BUFFERS) --def $(PORT_BUFFERS_BAD_DIR)/cut.def > $(PORT_BUFFERS_BAD_DIR)/cut.rpt 2>&1; then \
	  echo "port buffer check passed a placement cut short"; false; fi
	grep "not read: no END DESIGN" $(PORT_BUFFERS_BAD_DIR)/cut.rpt

# every adc_data pin at most 5 fF at each corner, the worse of the two modes
PORT_CAPACITANCE_LIMIT := 5.0
port_capacitance = python3 scripts/port_capacitance.py --reports $(1) --modes $(DATASHEET_MODES) --corners $(HANDOFF_CORNERS) \
  --ports '$(PORT_BUFFER_PORTS)' --limit-ff $(PORT_CAPACITANCE_LIMIT)

port-capacitance: $(DATASHEET_REPORTS) scripts/port_capacitance.py
	$(call port_capacitance,$(DATASHEET_DIR))

# The check must refuse a copy of the reports with adc_data[0] at 9 fF at ss
# in VDSL2, and one with that report cut short.
PORT_CAPACITANCE_BAD_DIR := build/port_capacitance_bad
RAISED_REPORT := vdsl_ss_100C_1v60.rpt

port-capacitance-bad: $(DATASHEET_REPORTS) scripts/port_capacitance.py
	@rm -rf $(PORT_CAPACITANCE_BAD_DIR) && mkdir -p $(PORT_CAPACITANCE_BAD_DIR)/raised $(PORT_CAPACITANCE_BAD_DIR)/cut
	cp $(DATASHEET_REPORTS) $(PORT_CAPACITANCE_BAD_DIR)/raised/
	cp $(DATASHEET_REPORTS) $(PORT_CAPACITANCE_BAD_DIR)/cut/
	awk '$$0 == "== capacitance adc_data[0]" { net = 1 } net && sub(/^ Total capacitance: .*/, " Total capacitance: 0.00900") { net = 0; raised = 1 } \
	  { print } END { exit !raised }' $(DATASHEET_DIR)/$(RAISED_REPORT) > $(PORT_CAPACITANCE_BAD_DIR)/raised/$(RAISED_REPORT)
	if $(call port_capacitance,$(PORT_CAPACITANCE_BAD_DIR)/raised) > $(PORT_CAPACITANCE_BAD_DIR)/raised.log 2>&1; then \
	  echo "the capacitance check passed adc_data[0] at 9 fF"; false; fi
	grep -E '^adc_data\[0\] +9\.00 .* over $(PORT_CAPACITANCE_LIMIT) fF$$' $(PORT_CAPACITANCE_BAD_DIR)/raised.log
	head -n $$(( $$(wc -l < $(DATASHEET_DIR)/$(RAISED_REPORT)) / 2 )) $(DATASHEET_DIR)/$(RAISED_REPORT) \
	  > $(PORT_CAPACITANCE_BAD_DIR)/cut/$(RAISED_REPORT)
	if $(call port_capacitance,$(PORT_CAPACITANCE_BAD_DIR)/cut) > $(PORT_CAPACITANCE_BAD_DIR)/cut.log 2>&1; then \
	  echo "the capacitance check passed a report cut short"; false; fi
	grep "not read" $(PORT_CAPACITANCE_BAD_DIR)/cut.log
