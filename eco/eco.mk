# Release 1.2 is an ECO on release 1.1's routed database. The frozen design
# (rtl/, constraints/, flow/, tools/) stays as it is, so that the flow still
# rebuilds release 1.1; the ECO's changes to it are patches in eco/, applied to
# a copy of the tree in build/eco/tree.
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl constraints flow tools scripts design.json
FROZEN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(FROZEN_RTL_FILES))

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/patched

$(ECO_TREE)/patched: $(ECO_PATCHES) $(FROZEN_RTL_FILES) $(wildcard flow/* constraints/* tools/* scripts/*) design.json
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@

# release 1.1's design file with the patched copies of the sources, for the
# ECO's sign-off configuration
ECO_DESIGN := $(ECO_DIR)/design.json

.PHONY: eco-design
eco-design: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(ECO_TREE)/patched
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  json.dump(design, open("$@", "w"), indent=2)' $(ECO_TREE)
