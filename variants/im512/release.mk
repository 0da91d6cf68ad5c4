# ==============================================================================
# release.mk: function, lane and release targets of the im512 variant
# ==============================================================================

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# In CI: lock, design, bench and mutants of the 512-instruction store at the
# top, with its RTL and testbench copy
im512-function:
	$(MAKE) --no-print-directory VARIANT=im512 tree
	signoff run signoff/im512/vsu-im512.toml --only lock,design,bench,mutants --out $(BUILD_ROOT)/ci/im512_function

.PHONY: im512-function

# ------------------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------------------

# The derivative's lane is rebuilt from release 3.1's files, and its netlists,
# routed DEF and GDS must equal release 3.1's record. The lines of the record
# that name the lane are compared in the build folder of the make's variant
# (im512 or im512b).
IM512_BUILD     ?= $(BUILD)
IM512_LANE_DIR  := $(CHECK_DIR)/lane_record
IM512_LANE_LOG  := $(CHECK_LOGS)/im512_lane.log

im512-lane:
	@mkdir -p $(CHECK_LOGS)
	$(MAKE) --no-print-directory im512-lane-compare 2>&1 | tee $(IM512_LANE_LOG)

im512-lane-compare: $(lp91_SUMS) $(lp91_DIGESTS)
	@mkdir -p $(IM512_LANE_DIR)
	@grep -E '^[0-9a-f]{64}  $(LANE)/' $(lp91_SUMS) > $(IM512_LANE_DIR)/layout.sha256 \
	    || { echo "im512-lane: FAIL $(lp91_SUMS) records no $(LANE) file"; exit 1; }
	@grep -E '^$(LANE)/' $(lp91_DIGESTS) > $(IM512_LANE_DIR)/gds.digest \
	    || { echo "im512-lane: FAIL $(lp91_DIGESTS) records no $(LANE) GDS"; exit 1; }
	$(call layout_compare,im512-lane,$(IM512_BUILD),$(IM512_LANE_DIR)/layout.sha256,$(IM512_LANE_DIR)/gds.digest,release 3.1's lane as run M1 built it,$(IM512_BUILD)/$(LANE))

.PHONY: im512-lane im512-lane-compare

# ------------------------------------------------------------------------------
# Store
# ------------------------------------------------------------------------------

# The testbench's store run on the derivative's RTL, whose count of the
# instructions reached by fetch and the words reached over AHB the release
# comparison reads
IM512_STORE_DIR := $(CHECK_DIR)/store
IM512_STORE_LOG := $(CHECK_LOGS)/im512_store.log

im512-store:
	$(MAKE) --no-print-directory VARIANT=$(STORE_VARIANT) tree
	@rm -rf $(IM512_STORE_DIR) && mkdir -p $(IM512_STORE_DIR) $(CHECK_LOGS)
	@$(call im512_files,$(IM512_STORE_DIR)/files.f,$(IM512_RTL))
	@( $(call im512_run,$(IM512_STORE_DIR),store,+test=store +seed=1) ) \
	    || { echo "im512-store: FAIL, see $(IM512_STORE_DIR)/store.log"; exit 1; }
	@cp $(IM512_STORE_DIR)/store.log $(IM512_STORE_LOG)
	@echo "im512-store: pass, $$(grep -m 1 '^store:' $(IM512_STORE_LOG))"

.PHONY: im512-store

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The power by part: the instance powers that sign-off's power step wrote,
# the stated power of the memories in the layout and the lanes' own runs,
# added up and set beside the caps of the variant's top configuration and
# beside the step's own figures. Sign-off's figures judge the power, so a
# build over a cap does not fail this report; a missing or unreadable input
# does.
POWER_TOP_RUN   ?= $(BUILD_ROOT)/signoff/$(TARGET_TOP_RUN)
POWER_LANE_RUN  ?= $(BUILD_ROOT)/signoff/$(TARGET_LANE_RUN)
POWER_SUM_LOG   := $(CHECK_LOGS)/power_sum.log
goal_max         = $(shell awk '/^figure *= *"$(1)"/ { found = 1; next } found && /^max *=/ { print $$3; exit }' $(vsu_SIGNOFF))

power-sum: scripts/power_sum.py scripts/power_parts.py
	@mkdir -p $(CHECK_LOGS)
	$(PYTHON_EXE) scripts/power_sum.py $(POWER_TOP_RUN) --lane $(POWER_LANE_RUN) --stated $(vsu_LIMITS) \
	    --max-power $(call goal_max,power_mw) --max-clock-power $(call goal_max,clock_power_mw) \
	    2>&1 | tee $(POWER_SUM_LOG)

.PHONY: power-sum

# ------------------------------------------------------------------------------
# Release 4.0 targets
# ------------------------------------------------------------------------------

# The figures of this build beside the targets of release 4.0: release 3.1's
# with the power cap of the derivative, the lane's record and the store that
# the bench reached
release-4-targets: scripts/compare_targets.py
	$(PYTHON_EXE) scripts/compare_targets.py --table 4.0 --logs $(TARGET_LOGS) --signoff $(TARGET_SIGNOFF) \
	    --top-run $(TARGET_TOP_RUN) --lane-run $(TARGET_LANE_RUN) --views $(VIEW_REPORTS) \
	    --floorplan $(TOP_DIR)/reports/check_floorplan.rpt

.PHONY: release-4-targets

# ------------------------------------------------------------------------------
# Release runs and release 4.1 targets
# ------------------------------------------------------------------------------

# Both levels' sign-off runs with --release, one after the other, each in a
# folder of its own, after make signoff has built and signed off the layout
RELEASE_SIGNOFF ?= $(BUILD_ROOT)/signoff_release

release-runs:
	@status=0; \
	signoff run $(vsu_lane_SIGNOFF) --release --out $(RELEASE_SIGNOFF)/$(TARGET_LANE_RUN) || status=1; \
	signoff run $(vsu_SIGNOFF) --release --out $(RELEASE_SIGNOFF)/$(TARGET_TOP_RUN) || status=1; \
	exit $$status

# The figures of this build beside the targets of release 4.1: release 4.0's,
# judged by sign-off's own power and drop figures, and both release runs
release-41-targets: scripts/compare_targets.py
	$(PYTHON_EXE) scripts/compare_targets.py --table 4.1 --logs $(TARGET_LOGS) --signoff $(TARGET_SIGNOFF) \
	    --top-run $(TARGET_TOP_RUN) --lane-run $(TARGET_LANE_RUN) --views $(VIEW_REPORTS) \
	    --floorplan $(TOP_DIR)/reports/check_floorplan.rpt --release-signoff $(RELEASE_SIGNOFF)

.PHONY: release-runs release-41-targets
