# The ECO starts from release 1.1's routed database as the flow rebuilds it,
# and only if it is byte for byte the one of the hand-off record.
ECO_BASE_SUMS := eco/release-1.1.sha256
ECO_BASE_BAD := $(ECO_DIR)/base_bad

.PHONY: eco-base eco-base-bad eco-synth

eco-base: $(ECO_DIR)/base.ok

$(ECO_DIR)/base.ok: $(FINAL).odb $(FINAL).def $(ECO_BASE_SUMS)
	@mkdir -p $(ECO_DIR)
	sha256sum -c --strict $(ECO_BASE_SUMS)
	touch $@

# the same check on a copy of the DEF with one byte changed
eco-base-bad: $(FINAL).odb $(FINAL).def
	rm -rf $(ECO_BASE_BAD)
	mkdir -p $(ECO_BASE_BAD)/$(FLOW_DIR)
	cp $(FINAL).def $(ECO_BASE_BAD)/$(FINAL).def
	printf 'X' | dd of=$(ECO_BASE_BAD)/$(FINAL).def bs=1 seek=1000 conv=notrunc status=none
	ln -s $(abspath $(FINAL).odb) $(ECO_BASE_BAD)/$(FINAL).odb
	if (cd $(ECO_BASE_BAD) && sha256sum -c --strict $(abspath $(ECO_BASE_SUMS))) > $(ECO_BASE_BAD)/check.log 2>&1; then \
	  echo "base check passed a changed DEF"; false; fi
	grep -x "$(FINAL).def: FAILED" $(ECO_BASE_BAD)/check.log
	grep -x "$(FINAL).odb: OK" $(ECO_BASE_BAD)/check.log

# synthesis of the patched copy, as the flow synthesizes release 1.1
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_TREE)/patched $(SYNTH_SDC) $(COMMON_CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SRAM_LEF) $(SRAM_LIB)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) NETLIST=$@ $(call synthesize,$(ECO_SYNTH_DIR)/synth.log)

# registers whose next state changed, by name, against release 1.1's netlist
include tools/compare.mk
ECO_REGISTERS := $(ECO_DIR)/changed_registers.txt
ECO_REGISTERS_BAD := $(ECO_DIR)/registers_bad
ECO_INVERTED := u_rotation_engine/u_twiddle/iteration[4].stage.x_q[3]$$_DFF_P_
changed_registers = python3 scripts/eco_registers.py changed --differences $(1)/differences.tsv \
  --base-registers $(SYNTH_DIR)/registers.tsv --patched-registers $(2) --output $(3)

.PHONY: eco-registers eco-registers-bad

eco-registers: $(ECO_REGISTERS)

$(ECO_REGISTERS): $(NETLIST) $(ECO_NETLIST) tools/compare_registers.sh scripts/eco_registers.py
	$(call compare_registers,$(NETLIST),$(ECO_NETLIST),$(ECO_DIR)/registers) || [ $$? -eq 1 ]
	$(call changed_registers,$(ECO_DIR)/registers,$(ECO_SYNTH_DIR)/registers.tsv,$@)

# release 1.1 against itself must change nothing, and one inverted data pin
# must name exactly its register
eco-registers-bad: $(NETLIST)
	rm -rf $(ECO_REGISTERS_BAD)
	mkdir -p $(ECO_REGISTERS_BAD)
	$(call compare_registers,$(NETLIST),$(NETLIST),$(ECO_REGISTERS_BAD)/same)
	if $(call changed_registers,$(ECO_REGISTERS_BAD)/same,$(SYNTH_DIR)/registers.tsv,$(ECO_REGISTERS_BAD)/same.txt) \
	  > $(ECO_REGISTERS_BAD)/same.log; then echo "register list passed an unchanged netlist"; false; fi
	grep -x "no register's next state changed" $(ECO_REGISTERS_BAD)/same.log
	python3 scripts/eco_registers.py invert --netlist $(NETLIST) --register '$(ECO_INVERTED)' --output $(ECO_REGISTERS_BAD)/inverted.v
	$(call compare_registers,$(NETLIST),$(ECO_REGISTERS_BAD)/inverted.v,$(ECO_REGISTERS_BAD)/inverted) || [ $$? -eq 1 ]
	$(call changed_registers,$(ECO_REGISTERS_BAD)/inverted,$(SYNTH_DIR)/registers.tsv,$(ECO_REGISTERS_BAD)/inverted.txt)
	echo '$(ECO_INVERTED)' | cmp - $(ECO_REGISTERS_BAD)/inverted.txt
