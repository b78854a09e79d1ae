# Release 1.2 is an ECO on release 1.1's routed database. The frozen design
# (rtl/, constraints/, flow/, tools/) stays as it is, so that the flow still
# rebuilds release 1.1; the ECO's changes to it are patches in eco/, applied to
# a copy of the tree in build/eco/tree.
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl constraints flow tools scripts design.json
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_FILES))

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/patched

$(ECO_TREE)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard flow/* constraints/* tools/* scripts/*) design.json
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@
