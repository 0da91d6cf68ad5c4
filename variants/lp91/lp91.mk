# ==============================================================================
# lp91.mk: function checks and targets of the lp91 variant
# ==============================================================================

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# In CI: lock, design, bench and mutants of the gated function at the top,
# with its RTL and testbench copy
lp91-function:
	$(MAKE) --no-print-directory VARIANT=lp91 tree
	signoff run signoff/lp91/vsu.toml --only lock,design,bench,mutants --out $(BUILD_ROOT)/ci/lp91_function

.PHONY: lp91-function

# The port shares, the clock pin check's cases and the gate mutants
include variants/lp91/bench.mk

# ------------------------------------------------------------------------------
# Port gate timing
# ------------------------------------------------------------------------------

# The hazards of the port gates on the flat design in func at ss and ff: the
# selects' setup at the gates and at the memories, the half-cycle read, hold
# at the gates and at the memory inputs, and each memory clock pin's arrival
# through its gate. A report for the record, which fails only on a figure
# that it cannot read.
gate-hazards: scripts/gate_hazards.tcl scripts/flat_design.tcl $(SRAM_LIBERTY) $(CHECK_SPEF)
	@mkdir -p $(CHECK_LOGS)
	@failed=0; for corner in $(SLOW_CORNERS) $(FAST_CORNERS); do \
	    log=$(CHECK_LOGS)/gate_hazards_$${corner}.log; \
	    $(call flat_env,$$corner,func) $(STA_EXE) -no_init -no_splash -exit scripts/gate_hazards.tcl > $$log 2>&1 \
	        || failed=1; \
	    grep -E '^gate_hazards: ' $$log; \
	    grep -q '^gate_hazards: pass' $$log || { echo "gate_hazards: FAIL $$corner, see $$log"; failed=1; }; \
	done; exit $$failed

.PHONY: gate-hazards

# ------------------------------------------------------------------------------
# Release 3.1 targets
# ------------------------------------------------------------------------------

# The figures of this build beside the targets of release 3.1, read as the
# release 3.0 comparison reads them
release-31-targets: scripts/compare_targets.py
	$(PYTHON_EXE) scripts/compare_targets.py --table 3.1 --logs $(TARGET_LOGS) --signoff $(TARGET_SIGNOFF) \
	    --top-run $(TARGET_TOP_RUN) --lane-run $(TARGET_LANE_RUN) --views $(VIEW_REPORTS) \
	    --floorplan $(TOP_DIR)/reports/check_floorplan.rpt

.PHONY: release-31-targets
