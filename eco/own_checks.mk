# The own checks of make signoff, run on the ECO's layout. Several recipes name
# build/flow, build/synth, rtl/ or runs/ outright, so the checks run in a shadow
# checkout, build/eco/own, whose rtl/ is the patched RTL and whose build/ holds
# the ECO's files under the flow's names. Every result stays below build/eco/own.
ECO_OWN := $(ECO_DIR)/own
ECO_FINAL := $(ECO_DIR)/7_final
ECO_GDS := $(ECO_DIR)/final.gds
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN_TOP).v
# the ECO sign-off's run folder, with its extraction and power check
ECO_SIGNOFF_RUN ?= build/signoff/$(DESIGN_TOP)_eco
ECO_OWN_CHECKS ?= $(OWN_CHECKS)
ECO_OWN_CHECKS_EXTRACTED ?= $(OWN_CHECKS_EXTRACTED)

# Links in the shadow: the ECO's layout, netlist and sign-off run, and the
# floorplan and scan chains of the base, which the ECO keeps.
ECO_OWN_LINKS := build/flow/15_final.odb:$(ECO_FINAL).odb build/flow/15_final.def:$(ECO_FINAL).def \
  build/flow/15_final.v:$(ECO_FINAL).v build/flow/final.gds:$(ECO_GDS) build/synth/$(DESIGN_TOP).v:$(ECO_NETLIST) \
  build/flow/1_floorplan.def:$(FLOW_DIR)/1_floorplan.def build/flow/scan_order.txt:$(FLOW_DIR)/scan_order.txt \
  build/flow/scan_chains.txt:$(FLOW_DIR)/scan_chains.txt build/signoff/$(DESIGN_TOP):$(ECO_SIGNOFF_RUN)

# These have rules in the flow, which must never run in the shadow: make takes
# them as they are.
ECO_OWN_ASSUMED := build/flow/15_final.odb build/flow/final.gds build/synth/$(DESIGN_TOP).v

# the checkout's files less rtl/ and build/, then the patched RTL, then the links
# The memory views are copied, not linked: make may renew them, and a link
# would let it write into build/flow.
define eco_own_tree
	@missing=""; for file in $(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v $(ECO_GDS) $(ECO_NETLIST); do \
	  test -f $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "the ECO's layout is not built:$$missing"; exit 1; fi
	mkdir -p $(ECO_OWN)
	find $(ECO_OWN) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	cp -r $(filter-out build rtl,$(wildcard *)) .gitignore $(ECO_OWN)/
	cp -r $(ECO_TREE)/rtl $(ECO_OWN)/rtl
	mkdir -p $(addprefix $(ECO_OWN)/build/,flow/views flow/reports flow/logs synth signoff)
	cp $(SRAM_LEF) $(SRAM_LIB) $(ECO_OWN)/build/flow/views/
	$(foreach link,$(ECO_OWN_LINKS),ln -sfn $(abspath $(word 2,$(subst :, ,$(link)))) $(ECO_OWN)/$(word 1,$(subst :, ,$(link))) && ) true
endef

# Each target runs in the shadow, where git sees the shadow as the work tree of
# this checkout's repository without writing its index. A target that fails
# does not stop the others; the list fails at the end.
# $(call eco_own_run,targets,title)
eco_own_run = touch $(ECO_OWN)/build/started; failed=""; \
  for target in $(1); do \
    echo "== $$target on the ECO's layout"; \
    ( cd $(ECO_OWN) && GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(abspath $(ECO_OWN)) GIT_OPTIONAL_LOCKS=0 \
      $(MAKE) --no-print-directory THREADS=$(THREADS) $(addprefix -o ,$(ECO_OWN_ASSUMED)) $(ECO_OWN_VARIABLES) $$target ) \
      || failed="$$failed $$target"; \
  done; \
  written=$$(find $(FLOW_DIR) $(SYNTH_DIR) $(dir $(ECO_NETLIST)) $(ECO_FINAL).* $(ECO_GDS) -newer $(ECO_OWN)/build/started | head -5); \
  if [ -n "$$written" ]; then echo "$(2) wrote into the layouts they check:"; echo "$$written"; exit 1; fi; \
  if [ -n "$$failed" ]; then echo "$(2) failed:$$failed"; exit 1; fi; \
  echo "$(2): all of $(words $(1)) passed"

.PHONY: eco-own-checks eco-own-checks-extracted eco-own-tree eco-own-checks-bad eco-own-write-through

eco-own-tree: $(ECO_TREE)/patched
	$(eco_own_tree)

eco-own-checks: $(ECO_TREE)/patched
	$(eco_own_tree)
	@$(call eco_own_run,$(ECO_OWN_CHECKS),own checks on the ECO's layout)

# after the ECO's sign-off, whose extraction and power check they read
eco-own-checks-extracted: $(ECO_TREE)/patched
	$(eco_own_tree)
	@$(call eco_own_run,$(ECO_OWN_CHECKS_EXTRACTED),own checks on the ECO's extracted layout)

# The list must fail when a target writes through a link into build/flow: here
# one that touches the base's scan order, whose date is then put back.
eco-own-write-through:
	touch build/flow/scan_order.txt

ECO_OWN_BAD := $(ECO_DIR)/own_bad

eco-own-checks-bad: $(ECO_TREE)/patched
	@mkdir -p $(ECO_OWN_BAD)
	$(eco_own_tree)
	touch -r $(FLOW_DIR)/scan_order.txt $(ECO_OWN_BAD)/scan_order.date
	( $(call eco_own_run,eco-own-write-through,a target that writes through a link) ) > $(ECO_OWN_BAD)/run.log 2>&1; \
	  status=$$?; touch -r $(ECO_OWN_BAD)/scan_order.date $(FLOW_DIR)/scan_order.txt; \
	  if [ $$status -eq 0 ]; then echo "the list passed a target that wrote into build/flow"; exit 1; fi
	grep -A1 "wrote into the layouts they check" $(ECO_OWN_BAD)/run.log
