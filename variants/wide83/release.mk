# ==============================================================================
# release.mk: release 5.0 targets of the wide83 variant
# ==============================================================================

# ------------------------------------------------------------------------------
# Release 5.0 targets
# ------------------------------------------------------------------------------

# The figures of this build beside the targets of release 5.0: release 3.1's
# function at 12.0 ns, judged at the five corners by the flat checks and by
# sign-off's own figures, with both levels' release runs (make release-runs).
# The drop is sign-off's, so the hand-off reports are not read.
RELEASE_SIGNOFF ?= $(BUILD_ROOT)/signoff_release

release-50-targets: scripts/compare_targets.py
	$(if $(filter wide83,$(VARIANT)),,$(error release-50-targets compares the wide83 variant, not $(VARIANT)))
	$(PYTHON_EXE) scripts/compare_targets.py --table 5.0 --logs $(TARGET_LOGS) --signoff $(TARGET_SIGNOFF) \
	    --top-run $(TARGET_TOP_RUN) --lane-run $(TARGET_LANE_RUN) \
	    --floorplan $(TOP_DIR)/reports/check_floorplan.rpt --release-signoff $(RELEASE_SIGNOFF)

.PHONY: release-50-targets
