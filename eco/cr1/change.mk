# ==============================================================================
# change.mk: change request 1, user-mode writes refused, on release 2.0
# ==============================================================================

# The change is made on the released compact build, in a folder of its own.
# Release 2.0's RTL, testbench, constraints and flow stay as they are, and the
# patches apply to a copy of the tree.
CR1_DIR     := eco/cr1
CR1_BUILD   := $(BUILD_ROOT)/cr1
CR1_TREE    := $(CR1_BUILD)/tree
CR1_PATCHES := $(CR1_DIR)/rtl.patch $(wildcard $(CR1_DIR)/tb.patch)

# ------------------------------------------------------------------------------
# Patched tree
# ------------------------------------------------------------------------------

$(CR1_TREE)/patched: $(CR1_PATCHES) $(TOP_RTL) tb/vsu_tb.sv
	rm -rf $(CR1_TREE) && mkdir -p $(CR1_TREE)
	cp -r rtl tb $(CR1_TREE)/
	for patch in $(CR1_PATCHES); do \
	    patch -d $(CR1_TREE) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; done
	touch $@

cr1-tree: $(CR1_TREE)/patched

.PHONY: cr1-tree
