# ==============================================================================
# bin.mk: pins, checks and targets of the bin91 speed bin
# ==============================================================================

# ------------------------------------------------------------------------------
# Top pins of release 2.0
# ------------------------------------------------------------------------------

# Every top pin keeps its layer and box in release 2.0's routed DEF, supply
# pins included. bin91-pins records them once from the compact build, after
# checking that its DEF is release 2.0's, and the bin's floorplan places the
# signal pins from the record.
BIN91_PINS      := variants/bin91/top_pins.txt
RELEASE_2_0_DEF := $(BUILD_ROOT)/compact/$(TOP)/final.def

bin91-pins: scripts/top_pins.py
	@cd $(BUILD_ROOT)/compact && grep ' vsu/final.def$$' $(CURDIR)/variants/compact/layout_rs6.sha256 | sha256sum --strict -c - \
	    || { echo "bin91-pins: FAIL $(RELEASE_2_0_DEF) is not release 2.0's routed DEF"; exit 1; }
	$(PYTHON_EXE) scripts/top_pins.py --def $(RELEASE_2_0_DEF) --pins $(BIN91_PINS) --record

# Release 2.0's routed top, as the compact variant builds it
release-2-0-def:
	$(MAKE) --no-print-directory VARIANT=compact top-finish

# The placed or routed top against the record: every shape of every pin and
# the outline, in either direction
check-pins: scripts/top_pins.py $(BIN91_PINS)
	@mkdir -p $(CHECK_LOGS)
	$(PYTHON_EXE) scripts/top_pins.py --def $(call check_def,$(TOP)) --pins $(BIN91_PINS) \
	    | tee $(CHECK_LOGS)/pins.log | tail -12

.PHONY: bin91-pins check-pins release-2-0-def

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# Change request 1's user-mode run on the bin's netlists, in gate-level
# simulation from X at the bin's period
BIN91_USER_MODE := $(CHECK_DIR)/user_mode

bin91-user-mode: tree $(MACRO_MODELS)
	@mkdir -p $(BIN91_USER_MODE)
	@for file in $(call check_netlist,$(TOP)) $(call check_netlist,$(LANE)); do \
	    [ -f $$file ] || { echo "bin91-user-mode: FAIL $$file: no such file"; exit 1; }; done
	printf '%s\n' $(SIM_DEFINES) +incdir+$(TB_DIR) $(KIT_VERILOG) $(MACRO_MODELS) \
	    $(call check_netlist,$(LANE)) $(call check_netlist,$(TOP)) $(TB_DIR)/vsu_tb.sv \
	    +test=user_mode +seed=9 +period_ns=$(CORE_PERIOD) > $(BIN91_USER_MODE)/files.f
	$(call simulate_cells,$(BIN91_USER_MODE)/files.f,vsu_tb,9,$(BIN91_USER_MODE)/user_mode.log)
	@grep -q '^BENCH PASS' $(BIN91_USER_MODE)/user_mode.log \
	    || { grep -m 5 '^BENCH FAIL' $(BIN91_USER_MODE)/user_mode.log; echo "bin91-user-mode: FAIL"; exit 1; }
	@grep -q '^run .* clk period $(PRINTED_PERIOD) ns' $(BIN91_USER_MODE)/user_mode.log \
	    || { echo "bin91-user-mode: FAIL did not run at $(PRINTED_PERIOD) ns"; exit 1; }
	@echo "bin91-user-mode: pass on the $(CHECK_STAGE) netlists, $$(grep -m 1 '^run ' $(BIN91_USER_MODE)/user_mode.log)"

# In CI: lock, design, bench and mutants of the bin's function at the top,
# with its RTL and testbench copy
bin91-function:
	$(MAKE) --no-print-directory VARIANT=bin91 tree
	signoff run signoff/bin91/vsu.toml --only lock,design,bench,mutants --out $(BUILD_ROOT)/ci/bin91_function

.PHONY: bin91-user-mode bin91-function

# ------------------------------------------------------------------------------
# Release 3.0 targets
# ------------------------------------------------------------------------------

# The figures of this build beside the targets of release 3.0, from the own
# checks' logs, the drop reports of the hand-off views, the placed top's
# floorplan check and both levels' sign-off runs
release-3-targets: scripts/compare_targets.py
	$(PYTHON_EXE) scripts/compare_targets.py --table 3.0 --logs $(TARGET_LOGS) --signoff $(TARGET_SIGNOFF) \
	    --top-run $(TARGET_TOP_RUN) --lane-run $(TARGET_LANE_RUN) --views $(VIEW_REPORTS) \
	    --floorplan $(TOP_DIR)/reports/check_floorplan.rpt

.PHONY: release-3-targets
