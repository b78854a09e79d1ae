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

# cone copy: the fan-in cone of each changed register's next state, copied
# from the patched netlist into the base database under new names
ECO_THREADS := 4
ECO_CONES := $(ECO_DIR)/cones
# $(call eco_stage,script,step,settings)
eco_stage = mkdir -p $(ECO_DIR)/logs && ECO_DIR=$(ECO_DIR) $(3) $(call layout_stage,eco/$(1).tcl,$(ECO_DIR)/logs/$(2).log,$(ECO_THREADS)) && \
  grep '^eco: ' $(ECO_DIR)/logs/$(2).log

.PHONY: eco-logic eco-logic-checks eco-logic-selftest eco-cones eco-port-buffers eco-sweep

eco-logic: $(ECO_DIR)/3_sweep.odb

eco-logic-checks: eco-routed-check eco-cone-check

eco-logic-selftest: eco-base-bad eco-registers-bad eco-sweep-bad eco-routed-check-bad eco-cone-check-bad

eco-cones: $(ECO_DIR)/1_cones.odb

$(ECO_CONES)/patched.json: $(ECO_NETLIST) $(SRAM_LIB)
	@mkdir -p $(ECO_CONES)
	yosys -q -l $(ECO_CONES)/flatten.log -p "read_liberty -lib $(SLOW_LIB); read_liberty -lib $(SRAM_LIB); read_verilog $(ECO_NETLIST); \
	  hierarchy -check -top $(DESIGN_TOP); flatten -separator /; write_json $@"

$(ECO_CONES)/plan.tsv: $(ECO_CONES)/patched.json $(ECO_REGISTERS) scripts/eco_cones.py
	python3 scripts/eco_cones.py --netlist $< --top $(DESIGN_TOP) --cell-liberty $(SLOW_LIB) --macro-liberty $(SRAM_LIB) \
	  --registers $(ECO_REGISTERS) --plan $@ --state-masters $(ECO_CONES)/state_masters.txt

$(ECO_DIR)/1_cones.odb: $(ECO_DIR)/base.ok $(ECO_CONES)/plan.tsv eco/cones.tcl eco/steps.tcl
	$(call eco_stage,cones,1_cones,ECO_BASE=$(FINAL).odb ECO_PLAN=$(ECO_CONES)/plan.tsv ECO_STATE_MASTERS=$(ECO_CONES)/state_masters.txt)

# port buffers: the converter data pins whose nearest load lies beyond the
# reach get a buffer of their own. buf_2 has the smallest input capacitance
# of the kit's buffers (1.69 fF at ss against 2.06 fF for buf_1), and drives
# the 250 to 375 um of wire to the loads that placement moved inside.
ECO_PORTS := adc_data*
ECO_PORT_REACH := 50
ECO_PORT_BUFFER := sky130_fd_sc_hd__buf_2

eco-port-buffers: $(ECO_DIR)/2_port_buffers.odb

$(ECO_DIR)/2_port_buffers.odb: $(ECO_DIR)/1_cones.odb eco/port_buffers.tcl eco/steps.tcl
	$(call eco_stage,port_buffers,2_port_buffers,ECO_PORTS='$(ECO_PORTS)' ECO_PORT_REACH=$(ECO_PORT_REACH) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER))

# Sweep of the cells that the cone copy and the port buffers left unloaded.
# It writes the lists that the layout steps read, tab-separated:
# eco_nets.txt (nets whose pins changed), new_cells.txt (name, master, note)
# and removed_cells.txt (name, master, reason).
eco-sweep: $(ECO_DIR)/3_sweep.odb

$(ECO_DIR)/3_sweep.odb: $(ECO_DIR)/2_port_buffers.odb eco/sweep.tcl eco/steps.tcl
	$(call eco_stage,sweep,3_sweep,ECO_STATE_MASTERS=$(ECO_CONES)/state_masters.txt)

# The sweep must take out the whole cone of a register whose data pin is cut
# in a copy of the second step's database, over more than one round.
ECO_SWEEP_BAD := $(ECO_DIR)/sweep_bad
ECO_CUT_REGISTER := u_nco/owed_q[1]$$_DFF_PP0_
ECO_CUT_DRIVER := u_nco/_328_

.PHONY: eco-sweep-bad

eco-sweep-bad: $(ECO_DIR)/2_port_buffers.odb eco/sweep.tcl eco/sweep_bad.tcl
	rm -rf $(ECO_SWEEP_BAD)
	mkdir -p $(ECO_SWEEP_BAD)
	cp $(ECO_DIR)/1_cones.nets $(ECO_DIR)/1_cones.cells $(ECO_SWEEP_BAD)/
	ECO_DIR=$(ECO_SWEEP_BAD) ECO_GOOD_DIR=$(ECO_DIR) ECO_CUT_REGISTER='$(ECO_CUT_REGISTER)' \
	  $(call layout_stage,eco/sweep_bad.tcl,$(ECO_SWEEP_BAD)/cut.log,$(ECO_THREADS))
	ECO_DIR=$(ECO_SWEEP_BAD) ECO_STATE_MASTERS=$(ECO_CONES)/state_masters.txt \
	  $(call layout_stage,eco/sweep.tcl,$(ECO_SWEEP_BAD)/sweep.log,$(ECO_THREADS))
	grep '^eco: ' $(ECO_SWEEP_BAD)/sweep.log
	grep -P '^\Q$(ECO_CUT_DRIVER)\E\t.*\tround 1: ' $(ECO_SWEEP_BAD)/removed_cells.txt
	grep -q '	round 2: ' $(ECO_SWEEP_BAD)/removed_cells.txt || { echo "sweep stopped after one round"; false; }

# The swept netlist against release 1.1's routed netlist, register by
# register: exactly the changed registers may differ. A copy with one more
# register's data inverted must fail.
ECO_ROUTED_CHECK := $(ECO_DIR)/routed_check
ECO_ROUTED_INVERTED := u_nco/owed_q[1]$$_DFF_PP0_
routed_registers = { $(call compare_registers,$(FINAL).v,$(1),$(2)) || [ $$? -eq 1 ]; } && \
  $(call changed_registers,$(2),$(ECO_SYNTH_DIR)/registers.tsv,$(2)/changed.txt) && cmp $(ECO_REGISTERS) $(2)/changed.txt

.PHONY: eco-routed-check eco-routed-check-bad

eco-routed-check: $(ECO_DIR)/3_sweep.odb $(ECO_REGISTERS)
	$(call routed_registers,$(ECO_DIR)/3_sweep.v,$(ECO_ROUTED_CHECK))

eco-routed-check-bad: $(ECO_DIR)/3_sweep.odb $(ECO_REGISTERS)
	rm -rf $(ECO_ROUTED_CHECK)_bad
	mkdir -p $(ECO_ROUTED_CHECK)_bad
	python3 scripts/eco_registers.py invert --netlist $(ECO_DIR)/3_sweep.v --register '$(ECO_ROUTED_INVERTED)' \
	  --output $(ECO_ROUTED_CHECK)_bad/inverted.v
	if ( $(call routed_registers,$(ECO_ROUTED_CHECK)_bad/inverted.v,$(ECO_ROUTED_CHECK)_bad) ) > $(ECO_ROUTED_CHECK)_bad/check.log 2>&1; then \
	  echo "routed check passed a netlist with one more register changed"; false; fi
	grep -xF '$(ECO_ROUTED_INVERTED)' $(ECO_ROUTED_CHECK)_bad/changed.txt

# The swept netlist against the patched source with the flow's own job. On a
# routed netlist it gives no answer, release 1.1's own included: the clock
# tree's gate copies have no partner in the source, so a difference from
# power-up is not ruled out. It stays out of eco-logic-checks.
.PHONY: eco-rtl-equivalence

eco-rtl-equivalence: $(ECO_DIR)/3_sweep.odb
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) $(call prove_equal,$(ECO_DIR)/3_sweep.v,$(ECO_DIR)/rtl_equivalence)

# Each changed register's next state in the swept netlist, by truth table
# against the patched netlist. Release 1.1's routed netlist must fail at
# every changed register, and a copy with one cone gate turned from AND to
# OR must fail at its register.
ECO_CONE_CHECK := $(ECO_DIR)/cone_check
cone_check = python3 scripts/eco_cone_check.py --netlist $(1) --patched $(ECO_CONES)/patched.json --top $(DESIGN_TOP) \
  --liberty $(SLOW_LIB) --liberty $(SRAM_LIB) --registers $(ECO_REGISTERS)

.PHONY: eco-cone-check eco-cone-check-bad

eco-cone-check: $(ECO_DIR)/3_sweep.odb $(ECO_CONES)/patched.json scripts/eco_cone_check.py
	$(call cone_check,$(ECO_DIR)/3_sweep.v)

eco-cone-check-bad: $(ECO_DIR)/3_sweep.odb $(ECO_CONES)/patched.json scripts/eco_cone_check.py
	@mkdir -p $(ECO_CONE_CHECK)
	if $(call cone_check,$(FINAL).v) > $(ECO_CONE_CHECK)/release.log; then echo "cone check passed release 1.1"; false; fi
	grep -x "0 passed, $$(wc -l < $(ECO_REGISTERS)) failed" $(ECO_CONE_CHECK)/release.log
	sed -e 's/^ sky130_fd_sc_hd__and2_1 eco_cone_10 / sky130_fd_sc_hd__or2_1 eco_cone_10 /' $(ECO_DIR)/3_sweep.v > $(ECO_CONE_CHECK)/or_gate.v
	grep -q 'or2_1 eco_cone_10 ' $(ECO_CONE_CHECK)/or_gate.v
	if $(call cone_check,$(ECO_CONE_CHECK)/or_gate.v) > $(ECO_CONE_CHECK)/or_gate.log; then echo "cone check passed an OR gate"; false; fi
	grep -E '^(FAIL|[0-9]+ passed)' $(ECO_CONE_CHECK)/or_gate.log
