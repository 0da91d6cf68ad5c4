# ==============================================================================
# grade.mk: release 3.1's layout timed at 12.0 ns and five corners
# ==============================================================================

# ------------------------------------------------------------------------------
# Release 3.1's layout as a build folder of the grade
# ------------------------------------------------------------------------------

# The measurement reads release 3.1's routed levels from MEASURE_FROM through
# links, with the cold and hot corners on the slow and fast extraction, and
# writes only under MEASURE_DIR. Its constraints are the grade's (12.0 ns).
MEASURE_FROM   ?= $(BUILD_ROOT)/lp91
MEASURE_DIR    ?= $(BUILD_ROOT)/wide83/measure
MEASURE_LAYOUT := $(MEASURE_DIR)/layout
MEASURE_VIEWS  := $(MEASURE_DIR)/lane_views
MEASURE_LOGS   := $(MEASURE_DIR)/logs
MEASURE_RC     := $(SLOW_CORNER):$(SLOW_CORNER) $(COLD_CORNER):$(SLOW_CORNER) $(TYPICAL_CORNER):$(TYPICAL_CORNER) \
                  $(FAST_CORNER):$(FAST_CORNER) $(HOT_CORNER):$(FAST_CORNER)

wide83-measure-layout:
	$(if $(COLD_CORNER),,$(error the measurement runs in the wide83 variant, not $(VARIANT)))
	@for level in $(LANE) $(TOP); do \
	    for file in final.v final.def final.odb reports/scan_chains.rpt; do \
	        [ -f $(MEASURE_FROM)/$$level/$$file ] || { echo "wide83-measure: FAIL $(MEASURE_FROM)/$$level/$$file: no such file"; exit 1; }; \
	    done; \
	    rm -rf $(MEASURE_LAYOUT)/$$level && mkdir -p $(MEASURE_LAYOUT)/$$level/spef $(MEASURE_LAYOUT)/$$level/reports; \
	    for file in final.v final.def final.odb reports/scan_chains.rpt; do \
	        ln -s $$(realpath $(MEASURE_FROM)/$$level/$$file) $(MEASURE_LAYOUT)/$$level/$$file; done; \
	    for pair in $(MEASURE_RC); do \
	        corner=$${pair%%:*}; source=$(MEASURE_FROM)/$$level/spef/$${level}_$${pair##*:}.spef; \
	        [ -f $$source ] || { echo "wide83-measure: FAIL $$source: no such file"; exit 1; }; \
	        ln -s $$(realpath $$source) $(MEASURE_LAYOUT)/$$level/spef/$${level}_$$corner.spef; \
	    done; \
	done
	@echo "wide83-measure: $(MEASURE_LAYOUT) links $(MEASURE_FROM)'s routed levels at $(words $(MEASURE_RC)) corners"

# ------------------------------------------------------------------------------
# Lane views at each corner
# ------------------------------------------------------------------------------

# One session a corner, each with that corner's cells and extraction alone
wide83-measure-views: wide83-measure-layout
	@mkdir -p $(MEASURE_VIEWS) $(MEASURE_LOGS)
	$(foreach corner,$(ALL_CORNERS),\
	    $(vsu_lane_FLOW_ENV) FLOW_IN=$(MEASURE_LAYOUT)/$(LANE)/final.odb FLOW_ABSTRACT=$(MEASURE_VIEWS) \
	    FLOW_SPEF=$(MEASURE_LAYOUT)/$(LANE)/spef KIT_LIBERTY=$(call kit_liberty,$(corner)) \
	    FLOW_MACRO_LIBERTY= FLOW_CORNER=$(corner) \
	    $(call layout,flow/views.tcl,$(MEASURE_LOGS)/views_$(corner).log) &&) true
	@ls $(MEASURE_VIEWS)

# ------------------------------------------------------------------------------
# Sign-off's timing group and the project's flat checks
# ------------------------------------------------------------------------------

# Misses are the figures sought here, so a verdict of FAIL is reported and
# not taken as an error. A run that gives no verdict fails the target.
# $(call measure_signoff,CONFIG,OUT,OPTIONS)
define measure_signoff
signoff run $(1) --only timing -v -D build=$(MEASURE_FROM) $(3) --out $(2) > $(2).log 2>&1; \
grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL)' $(2).log || { tail -20 $(2).log; echo "wide83-measure: FAIL no verdict in $(2).log"; exit 1; }
endef

wide83-measure: wide83-measure-views
	@mkdir -p $(MEASURE_LOGS)
	$(call measure_signoff,$(vsu_lane_SIGNOFF),$(MEASURE_DIR)/signoff_lane,)
	$(call measure_signoff,$(vsu_SIGNOFF),$(MEASURE_DIR)/signoff_top,-D lane_views=$(MEASURE_VIEWS))
	-$(MAKE) --no-print-directory -k CHECK_BUILD=$(MEASURE_LAYOUT) CHECK_DIR=$(MEASURE_DIR)/checks \
	    check-flat-timing check-clock-tree gate-hazards

# ------------------------------------------------------------------------------
# Liberty at the grade's corners
# ------------------------------------------------------------------------------

liberty-corners: scripts/liberty_compare.py
	$(PYTHON_EXE) scripts/liberty_compare.py --lib-dir $(CELLS)/lib --output runs/liberty_corners.txt

.PHONY: wide83-measure wide83-measure-layout wide83-measure-views liberty-corners
