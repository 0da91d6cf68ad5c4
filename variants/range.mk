# ==============================================================================
# range.mk: flat timing of the releases across temperature
# ==============================================================================

# ------------------------------------------------------------------------------
# Releases
# ------------------------------------------------------------------------------

# Release 2.1 is change request 1's top on release 2.0's lane, timed with the
# compact variant's constraints. Release 4.1 takes im512's.
RANGE_RELEASES = \
    --release 2.1 cr1    compact 12.0 $(CR1_TOP_DIR)              $(CR1_LANE) \
    --release 3.1 lp91   lp91    11.0 $(BUILD_ROOT)/lp91/$(TOP)   $(BUILD_ROOT)/lp91/$(LANE) \
    --release 4.1 im512b im512   11.0 $(BUILD_ROOT)/im512b/$(TOP) $(BUILD_ROOT)/im512b/$(LANE)

RANGE_RECORDS = \
    --record 2.1 $(CR1_SUMS)     $(BUILD_ROOT) \
    --record 2.1 $(compact_SUMS) $(BUILD_ROOT)/compact \
    --record 3.1 $(lp91_SUMS)    $(BUILD_ROOT)/lp91 \
    --record 4.1 $(im512b_SUMS)  $(BUILD_ROOT)/im512b

# ------------------------------------------------------------------------------
# Corners and sweep
# ------------------------------------------------------------------------------

# The kit's extraction rules have no temperature, so the cold slow corner is
# timed on the slow corner's SPEF and the hot fast corner on the fast one's.
RANGE_COLD_CORNER := ss_n40C_1v60
RANGE_HOT_CORNER  := ff_100C_1v95

RANGE_DIR         ?= $(BUILD_ROOT)/range
RANGE_STEPS       ?= 10
RANGE_SESSIONS    ?= 2

# ------------------------------------------------------------------------------
# Change request 1
# ------------------------------------------------------------------------------

# The flow scripts have changed since run RS6, so make would lay out the
# compact build again before the change. Its levels and the memory copies are
# therefore taken as they stand when the change is missing and built here.
RANGE_KEEP = $(CR1_START)/final.odb $(CR1_LANE)/final.odb $(CR1_LANE)/hash/routed_views.sha \
    $(CR1_LANE)/routed/$(LANE).lef $(CR1_LANE)/routed/$(LANE)_power.v \
    $(foreach corner,$(VIEW_CORNERS),$(CR1_LANE)/routed/$(LANE)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(CR1_LANE)/routed/$(LANE)_$(mode).sdc) \
    $(CR1_LANE)/reports/final_insertion.rpt $(SRAM_LIBERTY) $(SRAM_LEF)

# ------------------------------------------------------------------------------
# Target
# ------------------------------------------------------------------------------

range-report: scripts/range_report.py
	@if [ ! -f $(CR1_TOP_DIR)/final.odb ]; then \
	    echo "range-report: $(CR1_TOP_DIR) holds no final layout, so change request 1 is built"; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory VARIANT=compact $(addprefix -o ,$(RANGE_KEEP)) cr1-finish \
	        || { echo "range-report: FAIL, the build of $(CR1_BUILD) stopped"; exit 1; }; \
	    echo "range-report: change request 1 built in $$(( $$(date +%s) - start )) s"; \
	fi
	@CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) \
	$(PYTHON_EXE) scripts/range_report.py $(RANGE_RELEASES) $(RANGE_RECORDS) \
	    --slow $(SLOW_CORNER) --fast $(FAST_CORNER) --cold $(RANGE_COLD_CORNER) --hot $(RANGE_HOT_CORNER) \
	    --cells $(CELLS)/lib --memory-liberty "$(SRAM_LIBERTY)" --script scripts/flat_timing.tcl \
	    --sta $(STA_EXE) --out $(RANGE_DIR) --steps $(RANGE_STEPS) --sessions $(RANGE_SESSIONS)

.PHONY: range-report
