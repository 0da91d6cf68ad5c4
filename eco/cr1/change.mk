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

$(CR1_TREE)/patched: $(CR1_PATCHES) $(TREE_RTL) $(TREE_TB)
	rm -rf $(CR1_TREE) && mkdir -p $(CR1_TREE)
	cp -r rtl tb $(CR1_TREE)/
	for patch in $(CR1_PATCHES); do \
	    patch -d $(CR1_TREE) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; done
	touch $@

cr1-tree: $(CR1_TREE)/patched

# Synthesis of the patched top, the netlist that the change is proved
# against. It runs as the released top's did, on the patched sources.
CR1_RTL := $(patsubst rtl/%,$(CR1_TREE)/rtl/%,$(TREE_RTL))

$(CR1_BUILD)/synth/netlist.v: $(CR1_TREE)/patched $(TOP_SDC) $(SDC_FILES) tools/synth.tcl $(KIT_LIBERTY) \
        $($(TOP)_MACRO_LIBERTY) $($(TOP)_MACRO_LEF)
	$(call cr1_variant_check)
	@mkdir -p $(@D)/stages $(CR1_BUILD)/synth/reports $(CR1_BUILD)/synth/logs
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
	SYNTH_REPORTS=$(CR1_BUILD)/synth/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(KIT_LIBERTY) $($(TOP)_MACRO_LIBERTY)" \
	SYNTH_LEF="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $($(TOP)_MACRO_LEF)" \
	SYNTH_BLACKBOXES="$($(TOP)_BLACKBOXES)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR="$(SDC_LIBRARY_DIR) $(CONSTRAINTS_DIR)" \
	SYNTH_SOURCES="$(CR1_RTL)" \
	$(call synthesize,$(CR1_BUILD)/synth/logs/synth.log)

cr1-synth: $(CR1_BUILD)/synth/netlist.v

.PHONY: cr1-tree cr1-synth

# ------------------------------------------------------------------------------
# Change in metal
# ------------------------------------------------------------------------------

# The start is the released top, as the compact variant builds it and
# compact-rebuild compares it with run RS6. The lane is release 2.0's.
CR1_START   := $(BUILD_ROOT)/compact/$(TOP)
CR1_LANE    := $(BUILD_ROOT)/compact/$(LANE)
CR1_TOP_DIR := $(CR1_BUILD)/$(TOP)
CR1_NETS    := $(CR1_TOP_DIR)/changed_nets.txt

cr1_variant_check = $(if $(filter compact,$(VARIANT)),,$(error change request 1 is made on the compact variant, not $(VARIANT)))

CR1_ENV = FLOW_LEVEL=$(TOP) FLOW_THREADS=$(THREADS) FLOW_SDC=$(TOP_SDC) \
	FLOW_SETTINGS=$(firstword $($(TOP)_LATE_SETTINGS)) FLOW_REPORTS=$(CR1_TOP_DIR)/reports \
	FLOW_MACRO_LIBERTY="$($(TOP)_SLOW_LIBERTY)" FLOW_MACRO_FAST_LIBERTY="$($(TOP)_FAST_LIBERTY)" \
	FLOW_MACRO_LEF="$($(TOP)_LATE_LEF)" FLOW_PARTITION_INSERTION="$($(TOP)_INSERTION)" \
	FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_SPEF=$(CR1_TOP_DIR)/spef FLOW_CHANGED_NETS=$(CR1_NETS)

$(CR1_TOP_DIR)/hash/connect.sha: $(CR1_START)/final.odb $(CR1_DIR)/connect.tcl $(LATE_SCRIPTS) \
        $($(TOP)_LATE_SETTINGS) $(TOP_SDC) $(SDC_FILES) $($(TOP)_SLOW_LIBERTY) $($(TOP)_FAST_LIBERTY) FORCE
	$(call cr1_variant_check)
	$(call content_hash,$(TOP))

# Spare cells joined, changed nets unrouted
$(CR1_TOP_DIR)/1_connect.def: $(CR1_TOP_DIR)/hash/connect.sha
	@mkdir -p $(CR1_TOP_DIR)/reports $(CR1_TOP_DIR)/logs
	$(CR1_ENV) FLOW_IN=$(CR1_START)/final.odb FLOW_START_SPEF=$(CR1_START)/spef FLOW_OUT=$@ \
	$(call layout,$(CR1_DIR)/connect.tcl,$(CR1_TOP_DIR)/logs/1_connect.log)

# Changed nets routed in a scratch session
$(CR1_TOP_DIR)/2_route.def: $(CR1_TOP_DIR)/1_connect.def $(CR1_DIR)/route.tcl
	$(CR1_ENV) FLOW_IN=$< FLOW_OUT=$@ \
	$(call layout,$(CR1_DIR)/route.tcl,$(CR1_TOP_DIR)/logs/2_route.log)

cr1-connect: $(CR1_TOP_DIR)/1_connect.def
cr1-route:   $(CR1_TOP_DIR)/2_route.def

.PHONY: cr1-connect cr1-route

# Their wiring spliced into the changed DEF, and that saved as a database
$(CR1_TOP_DIR)/3_splice.def: $(CR1_TOP_DIR)/2_route.def scripts/splice_nets.py
	$(PYTHON_EXE) scripts/splice_nets.py --into $(CR1_TOP_DIR)/1_connect.def --routes $< \
	    --nets $(CR1_NETS) --out $@

$(CR1_TOP_DIR)/4_change.odb: $(CR1_TOP_DIR)/3_splice.def $(CR1_DIR)/read_back.tcl
	$(CR1_ENV) FLOW_IN=$< FLOW_OUT=$@ \
	$(call layout,$(CR1_DIR)/read_back.tcl,$(CR1_TOP_DIR)/logs/4_change.log)

# The final database, DEF, netlist, reports and parasitics, as the released
# top's finish stage makes them, with the extraction from the DEF
$(CR1_TOP_DIR)/final.odb: $(CR1_TOP_DIR)/4_change.odb flow/finish.tcl $(EXTRACT_SCRIPTS)
	$(CR1_ENV) FLOW_IN=$< FLOW_OUT=$@ \
	$(call layout,flow/finish.tcl,$(CR1_TOP_DIR)/logs/7_finish.log)
	FLOW_LEVEL=$(TOP) FLOW_THREADS=$(THREADS) FLOW_DEF=$(CR1_TOP_DIR)/final.def FLOW_SPEF=$(CR1_TOP_DIR)/spef \
	FLOW_RC_CORNERS="$(SLOW_CORNER) max $(TYPICAL_CORNER) nom $(FAST_CORNER) min" FLOW_MACRO_LEF="$($(TOP)_LATE_LEF)" \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS) flow/extract_def.tcl \
	    > $(CR1_TOP_DIR)/logs/7_finish_extract.log 2>&1 || { tail -20 $(CR1_TOP_DIR)/logs/7_finish_extract.log; exit 1; }

$(CR1_TOP_DIR)/final.def $(CR1_TOP_DIR)/final.v: $(CR1_TOP_DIR)/final.odb

$(CR1_TOP_DIR)/final.gds: $(CR1_TOP_DIR)/final.odb scripts/stream_gds.py $($(TOP)_GDS) $($(TOP)_LATE_LEF)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(CR1_TOP_DIR)/final.def --map $(LAYER_MAP) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $($(TOP)_LATE_LEF) --gds $($(TOP)_GDS) \
	    --pin-layers $(PIN_LAYERS) --min-holes $(MIN_HOLES) --out $@ > $(CR1_TOP_DIR)/logs/8_gds.log 2>&1 \
	    || { tail -20 $(CR1_TOP_DIR)/logs/8_gds.log; exit 1; }

cr1-finish: $(CR1_TOP_DIR)/final.odb
cr1-gds:    $(CR1_TOP_DIR)/final.gds

.PHONY: cr1-finish cr1-gds

# ------------------------------------------------------------------------------
# Views of the changed top
# ------------------------------------------------------------------------------

# The same views as the released top's, one session a corner. The lane's are
# release 2.0's, copied beside them.
CR1_ROUTED  := $(CR1_TOP_DIR)/routed
CR1_VIEWS   := $(CR1_ROUTED)/$(TOP).lef $(CR1_ROUTED)/$(TOP)_power.v \
	$(foreach corner,$(VIEW_CORNERS),$(CR1_ROUTED)/$(TOP)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(CR1_ROUTED)/$(TOP)_$(mode).sdc)
CR1_VIEW_ENV = FLOW_LEVEL=$(TOP) FLOW_THREADS=$(THREADS) FLOW_SDC=$(TOP_SDC) FLOW_SETTINGS=$($(TOP)_SETTINGS) \
	FLOW_REPORTS=$(CR1_TOP_DIR)/reports FLOW_IN=$(CR1_TOP_DIR)/final.odb FLOW_SPEF=$(CR1_TOP_DIR)/spef

$(CR1_VIEWS) &: $(CR1_TOP_DIR)/final.odb flow/views.tcl flow/sdc_view.tcl
	@mkdir -p $(CR1_ROUTED)
	$(foreach corner,$(VIEW_CORNERS),\
	    $(CR1_VIEW_ENV) FLOW_ABSTRACT=$(CR1_ROUTED) KIT_LIBERTY=$(CELLS)/lib/sky130_fd_sc_hd__$(corner).lib \
	    FLOW_MACRO_LIBERTY="$(call $(TOP)_corner_liberty,$(corner))" FLOW_CORNER=$(corner) \
	    $(call layout,flow/views.tcl,$(CR1_TOP_DIR)/logs/8_views_$(corner).log) &&) true
	$(foreach mode,$(VIEW_MODES),\
	    $(CR1_VIEW_ENV) FLOW_MACRO_LIBERTY="$(call $(TOP)_corner_liberty,$(SLOW_CORNER))" \
	    FLOW_MODE_SDC=constraints/$(TOP)_$(mode).sdc FLOW_MODE_OUT=$(CR1_ROUTED)/$(TOP)_$(mode).sdc \
	    $(call layout,flow/sdc_view.tcl,$(CR1_TOP_DIR)/logs/8_sdc_$(mode).log) &&) true

CR1_HAND_OFF := $(CR1_BUILD)/views

cr1-views: $(CR1_VIEWS) $(CR1_TOP_DIR)/final.gds
	rm -rf $(CR1_HAND_OFF) && mkdir -p $(CR1_HAND_OFF)/$(TOP) $(CR1_HAND_OFF)/$(LANE)
	cp $(CR1_VIEWS) $(CR1_TOP_DIR)/final.gds $(CR1_HAND_OFF)/$(TOP)/
	mv $(CR1_HAND_OFF)/$(TOP)/final.gds $(CR1_HAND_OFF)/$(TOP)/$(TOP).gds
	cp $(CR1_TOP_DIR)/final.v $(CR1_HAND_OFF)/$(TOP)/$(TOP).v
	$(foreach corner,$(VIEW_CORNERS),cp $(CR1_TOP_DIR)/spef/$(TOP)_$(corner).spef $(CR1_HAND_OFF)/$(TOP)/ &&) true
	cp -r $(BUILD_ROOT)/compact/views/$(LANE)/. $(CR1_HAND_OFF)/$(LANE)/

# The changed area: the used spares and the word check, with every net that
# the change routed again
CR1_PICTURE := $(CR1_TOP_DIR)/$(TOP)_cr1_change.png

$(CR1_PICTURE): $(CR1_TOP_DIR)/final.odb scripts/picture_change.tcl
	PICTURE_DEF=$(CR1_TOP_DIR)/final.def PICTURE_PNG=$@ PICTURE_MACRO_LEF="$($(TOP)_LATE_LEF)" \
	PICTURE_INSTANCES="spare_24_tie spare_24_1 spare_24_3 spare_24_5 _13681_" PICTURE_NETS="$$(cat $(CR1_NETS))" \
	PICTURE_MARGIN=15 QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit -no_init -no_splash scripts/picture_change.tcl \
	    > $(CR1_TOP_DIR)/logs/picture_change.log 2>&1 || { tail -20 $(CR1_TOP_DIR)/logs/picture_change.log; exit 1; }

cr1-picture: $(CR1_PICTURE)

# ------------------------------------------------------------------------------
# Checks of the change
# ------------------------------------------------------------------------------

# The project's own checks read a build folder with both levels, so the
# change's folder links the released lane and copies the top's scan report,
# whose chains the change keeps.
$(CR1_BUILD)/$(LANE):
	ln -sfn ../compact/$(LANE) $@

$(CR1_TOP_DIR)/reports/scan_chains.rpt: $(CR1_START)/reports/scan_chains.rpt $(CR1_TOP_DIR)/final.odb
	cp $< $@

cr1-checks: $(CR1_BUILD)/$(LANE) $(CR1_TOP_DIR)/reports/scan_chains.rpt
	$(MAKE) --no-print-directory -k CHECK_BUILD=$(CR1_BUILD) CHECK_DIR=$(CR1_BUILD)/checks \
	    CHECK_RTL="$(CR1_RTL)" CHECK_PORTS=ahb_hprot[1] \
	    check-reset check-scan check-clock-tree check-flat-timing cr1-user-mode

# The new tests on the changed routed netlist, in gate-level simulation from X
CR1_USER_MODE := $(CR1_BUILD)/checks/user_mode

cr1-user-mode: $(CR1_TREE)/patched $(MACRO_MODELS)
	@mkdir -p $(CR1_USER_MODE)
	@for file in $(CR1_TOP_DIR)/final.v $(CR1_LANE)/final.v; do \
	    [ -f $$file ] || { echo "cr1-user-mode: FAIL $$file: no such file"; exit 1; }; done
	printf '%s\n' $(SIM_DEFINES) +incdir+$(CR1_TREE)/tb $(KIT_VERILOG) $(MACRO_MODELS) \
	    $(CR1_LANE)/final.v $(CR1_TOP_DIR)/final.v $(CR1_TREE)/tb/vsu_tb.sv +test=user_mode +seed=9 \
	    > $(CR1_USER_MODE)/files.f
	$(call simulate_cells,$(CR1_USER_MODE)/files.f,vsu_tb,9,$(CR1_USER_MODE)/user_mode.log)
	@grep -q '^BENCH PASS' $(CR1_USER_MODE)/user_mode.log \
	    || { grep -m 5 '^BENCH FAIL' $(CR1_USER_MODE)/user_mode.log; echo "cr1-user-mode: FAIL"; exit 1; }
	@echo "cr1-user-mode: pass on the changed routed netlist, $$(grep -m 1 '^run ' $(CR1_USER_MODE)/user_mode.log)"

# Mutants of the changed logic, each caught by the user-mode run on the RTL.
# Sign-off's draw over the whole design need not reach these few lines.
CR1_MUTANTS := $(CR1_BUILD)/checks/mutants

# $(call cr1_rtl_run,DIR,SLAVE): the user-mode run on the patched RTL with SLAVE
define cr1_rtl_run
printf '%s\n' $(SIM_DEFINES) +incdir+$(CR1_TREE)/tb $(KIT_VERILOG) $(MACRO_MODELS) \
    $(filter-out %/vsu_ahb_slave.v,$(CR1_RTL)) $(2) $(CR1_TREE)/tb/vsu_tb.sv +test=user_mode +seed=9 > $(1)/files.f; \
( $(call simulate,$(1)/files.f,vsu_tb,9,$(1)/run.log) ) > /dev/null 2>&1 && grep -q '^BENCH PASS' $(1)/run.log
endef

cr1-mutants: $(CR1_TREE)/patched $(CR1_DIR)/mutants.txt $(MACRO_MODELS)
	@rm -rf $(CR1_MUTANTS) && mkdir -p $(CR1_MUTANTS)/none
	@$(call cr1_rtl_run,$(CR1_MUTANTS)/none,$(CR1_TREE)/rtl/vsu_ahb_slave.v) \
	    || { echo "cr1-mutants: FAIL the user-mode run fails with no mutant, see $(CR1_MUTANTS)/none/run.log"; exit 1; }
	@count=0; survivors=0; \
	while IFS=$$'\t' read -r name expression; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    count=$$((count + 1)); dir=$(CR1_MUTANTS)/$$name; mkdir -p $$dir; \
	    sed -e "$$expression" $(CR1_TREE)/rtl/vsu_ahb_slave.v > $$dir/vsu_ahb_slave.v || exit 1; \
	    if cmp -s $$dir/vsu_ahb_slave.v $(CR1_TREE)/rtl/vsu_ahb_slave.v; then \
	        echo "cr1-mutants: FAIL $$name changes nothing"; survivors=$$((survivors + 1)); \
	    elif $(call cr1_rtl_run,$$dir,$$dir/vsu_ahb_slave.v); then \
	        echo "cr1-mutants: FAIL $$name survives"; survivors=$$((survivors + 1)); \
	    else \
	        echo "cr1-mutants: $$name caught: $$(grep -m 1 -E 'BENCH FAIL|watchdog|rror' $$dir/run.log)"; \
	    fi; \
	done < $(CR1_DIR)/mutants.txt; \
	[ $$count -gt 0 ] || { echo "cr1-mutants: FAIL no mutant in $(CR1_DIR)/mutants.txt"; exit 1; }; \
	echo "cr1-mutants: $$((count - survivors)) of $$count caught"; \
	[ $$survivors -eq 0 ]

# GDS layers that differ between release 2.0 and the change, for the mask
# order. A base layer that differs fails it.
CR1_MASKS := $(CR1_BUILD)/reports/masks.rpt

cr1-masks: $(CR1_START)/final.gds $(CR1_TOP_DIR)/final.gds scripts/mask_layers.py
	@mkdir -p $(dir $(CR1_MASKS))
	$(PYTHON_EXE) scripts/mask_layers.py --before $(CR1_START)/final.gds --after $(CR1_TOP_DIR)/final.gds \
	    --map $(LAYER_MAP) --out $(CR1_MASKS)
	@cat $(CR1_MASKS)

# The release 2.0 comparison on the changed top, from its checks and its
# sign-off run, with release 2.0's lane
cr1-release-2-targets:
	$(MAKE) --no-print-directory release-2-targets TARGET_LOGS=$(CR1_BUILD)/checks/logs TARGET_TOP_RUN=$(TOP)-cr1

# ------------------------------------------------------------------------------
# Sign-off of the change
# ------------------------------------------------------------------------------

# In CI: the function checks of the patched copy, and the change's stage on
# the released layout judged by sign-off's frozen and equivalence checks
cr1-function: $(CR1_TREE)/patched
	signoff run signoff/cr1/vsu.toml --only lock,design,bench,coverage,mutants --out $(BUILD_ROOT)/ci/cr1_function

cr1-frozen: $(CR1_BUILD)/synth/netlist.v $(CR1_TOP_DIR)/final.odb
	signoff run signoff/cr1/vsu.toml --only frozen,equiv --out $(BUILD_ROOT)/ci/cr1_frozen

# make signoff builds the change with the released levels, and runs its
# sign-off and checks after theirs.
ifeq ($(VARIANT),compact)
CR1_BUILT   := cr1-synth cr1-gds cr1-views
CR1_SIGNOFF := signoff run signoff/cr1/vsu.toml $(SIGNOFF_OPTIONS) || status=1; \
               $(MAKE) --no-print-directory -k cr1-checks cr1-mutants cr1-masks || status=1;
endif

.PHONY: cr1-release-2-targets cr1-picture cr1-views cr1-checks cr1-user-mode cr1-mutants cr1-masks cr1-function cr1-frozen

# ------------------------------------------------------------------------------
# Release 2.1
# ------------------------------------------------------------------------------

# Release 2.1 is the changed top on release 2.0's lane. The checksums of the
# patched synthesis and of the changed top's routed DEF and netlist, and the
# GDS digests of the changed top and of the lane, are written once by
# cr1-record from the release's build folder, with paths from the build root.
# cr1-rebuild rebuilds release 2.0 with compact-rebuild, makes the change on
# it and compares the change with them.
CR1_SUMS    := $(CR1_DIR)/release_2_1.sha256
CR1_DIGESTS := $(CR1_DIR)/gds_2_1.digest
CR1_FILES   := cr1/synth/netlist.v cr1/$(TOP)/final.def cr1/$(TOP)/final.v
CR1_GDS     := compact/$(LANE)/final.gds cr1/$(TOP)/final.gds
E3_BUILD    ?= $(BUILD_ROOT)
CR1_SOURCE  := the build of its checksums, whose compact levels matched release 2.0's

# The change's start and lane must be release 2.0's, so the folder's compact
# build is checked against its checksums first.
cr1-record:
	@cd $(E3_BUILD)/compact && grep -v '^#' $(CURDIR)/$(compact_SUMS) | sha256sum --strict --quiet -c - \
	    || { echo "cr1-record: FAIL $(E3_BUILD)/compact is not $(compact_LAYOUT)"; exit 1; }
	@for file in $(CR1_FILES); do [ -f $(E3_BUILD)/$$file ] \
	    || { echo "cr1-record: FAIL $(E3_BUILD)/$$file: no such file"; exit 1; }; done
	{ echo "# Checksums of release 2.1, generated by make cr1-record from its"; \
	  echo "# build folder; cr1-rebuild compares a build with them."; \
	  cd $(E3_BUILD) && sha256sum $(CR1_FILES); } > $(CR1_SUMS)
	@cat $(CR1_SUMS)
	$(call gds_record,cr1-record,$(E3_BUILD),$(CR1_GDS),$(CR1_DIGESTS),release 2.1,cr1-rebuild,$(CR1_SOURCE))

cr1-rebuild:
	$(MAKE) --no-print-directory compact-rebuild \
	    || { echo "cr1-rebuild: FAIL, release 2.0's layout was not rebuilt, so the change was not made"; exit 1; }
	$(MAKE) --no-print-directory VARIANT=compact cr1-synth cr1-finish cr1-gds \
	    || { echo "cr1-rebuild: FAIL, the build of $(CR1_BUILD) stopped"; exit 1; }
	$(call layout_compare,cr1-rebuild,$(BUILD_ROOT),$(CR1_SUMS),$(CR1_DIGESTS),release 2.1,$(CR1_BUILD) on $(BUILD_ROOT)/compact)

.PHONY: cr1-record cr1-rebuild
