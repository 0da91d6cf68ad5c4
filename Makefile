# ==============================================================================
# Makefile: synthesis, floorplan, power grid, scan and placement
# ==============================================================================

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := all

# Every layout stage runs on eight threads, so that a rebuild repeats the
# same layout.
THREADS      ?= 8

# The layout variant: lp91, the power recovery of release 3.1 (the default),
# wide83, its 83.3 MHz grade for -40 to 100 °C of release 5.0, im512b, its
# 512-instruction derivative of release 4.1, im512, the same derivative's
# first layout of release 4.0,
# bin91, the 90.9 MHz speed bin of release 3.0 in release 2.0's outline,
# compact, the outline of release 2.0, or base, release 1.0's floorplan
# (layout R9). Each builds in a folder of its own, and what
# its floorplan decides lies in variants/NAME: the core period, the die, the
# lanes' outline, orientations and pins, the macros' channels, the values of
# the lane's port budgets and the floorplan check's targets.
VARIANTS     := base compact bin91 lp91 im512 im512b wide83
VARIANT      ?= lp91
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is one of $(VARIANTS), not $(VARIANT))
endif
VARIANT_DIR  := variants/$(VARIANT)
BUILD_ROOT   ?= build
BUILD        ?= $(BUILD_ROOT)/$(VARIANT)

# The variant's own make settings
CONSTRAINTS_FROM    :=
DESIGN_FROM         :=
TREE_PATCHES        :=
SETTINGS_FROM       :=
vsu_FLOORPLAN_FILES :=
VARIANT_CHECKS      :=
SIGNOFF_PREREQS     :=
SIGNOFF_CHECKS      :=
COLD_CORNER         :=
HOT_CORNER          :=
SYNTH_CORNER        :=
include $(VARIANT_DIR)/variant.mk
DESIGN_FILES        := $(if $(DESIGN_FROM),$(BUILD)/design.json $(BUILD)/vsu_lane.json)
ifeq ($(filter database def,$(EXTRACTION)),)
$(error $(VARIANT_DIR)/variant.mk sets EXTRACTION to database or def, not "$(EXTRACTION)")
endif

# The constraints read the core period and the values of the lane's port
# budgets from the variant that this names: the variant itself, or the one
# that its CONSTRAINTS_FROM names.
export VSU_VARIANT := $(or $(CONSTRAINTS_FROM),$(VARIANT))
CONSTRAINTS_DIR    := variants/$(VSU_VARIANT)

# The core period, which the constraints read from the same file
CORE_PERIOD  := $(shell sed -n 's/^set core_period  *\([0-9.]*\) *$$/\1/p' $(CONSTRAINTS_DIR)/clock_period.sdc)
ifeq ($(CORE_PERIOD),)
$(error $(CONSTRAINTS_DIR)/clock_period.sdc sets no core_period)
endif

# Each variant's sign-off configurations include the same locked limits. The
# base variant's stand in signoff/, the others' in signoff/NAME. A variant
# whose top includes other locked limits names its configuration and limits
# files in its variant.mk.
SIGNOFF_CONFIGS     := $(if $(filter base,$(VARIANT)),signoff,signoff/$(VARIANT))
vsu_lane_SIGNOFF    ?= $(SIGNOFF_CONFIGS)/vsu_lane.toml
vsu_SIGNOFF         ?= $(SIGNOFF_CONFIGS)/vsu.toml
vsu_lane_LIMITS     ?= signoff/vsu_lane.limits.toml
vsu_LIMITS          ?= signoff/vsu.limits.toml

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PDK_ROOT       ?= /opt/pdk
PDK            ?= sky130A
KIT            := $(PDK_ROOT)/$(PDK)/libs.ref
CELLS          := $(KIT)/sky130_fd_sc_hd
SRAMS          := $(KIT)/sky130_sram_macros

KIT_TECH_LEF   := $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
KIT_CELL_LEF   := $(CELLS)/lef/sky130_fd_sc_hd.lef
SLOW_CORNER    := ss_100C_1v60
TYPICAL_CORNER := tt_025C_1v80
FAST_CORNER    := ff_n40C_1v95
KIT_LIBERTY    := $(CELLS)/lib/sky130_fd_sc_hd__$(SLOW_CORNER).lib

# A variant may add a cold slow and a hot fast corner (wide83), which its
# repairs, checks and views then take too, and map against another corner.
# The other variants keep the three corners above.
SLOW_CORNERS   := $(SLOW_CORNER) $(COLD_CORNER)
FAST_CORNERS   := $(FAST_CORNER) $(HOT_CORNER)
ALL_CORNERS    := $(SLOW_CORNER) $(COLD_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER) $(HOT_CORNER)
SYNTH_LIBERTY  := $(CELLS)/lib/sky130_fd_sc_hd__$(or $(SYNTH_CORNER),$(SLOW_CORNER)).lib
kit_liberty     = $(CELLS)/lib/sky130_fd_sc_hd__$(1).lib

SRAM_MACROS  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Probes, low-power cells and the enable flops stay out, so that every register
# has a plain scan twin.
DONT_USE     := *probe* *lpflow* *sdf* *sedf* *edf*

# Run-time copies of the memory views. The Liberty's 0.04 ns slew limit on the
# address and mask pins, which no cell meets at the slow corner, becomes
# 0.10 ns, which a dedicated driver beside the pin meets. The LEF gets a gate
# area on every input, so that antenna repair protects the nets into the macro.
# The copies are made again whenever this file changes, as their edits are
# written here.
KIT_COPY     := $(BUILD_ROOT)/kit
SRAM_LIBERTY := $(foreach macro,$(SRAM_MACROS),$(KIT_COPY)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEF     := $(foreach macro,$(SRAM_MACROS),$(KIT_COPY)/$(macro).lef)

$(KIT_COPY)/%.lib: $(SRAMS)/lib/%.lib Makefile
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.10 ;/' $< > $@

$(KIT_COPY)/%.lef: $(SRAMS)/lef/%.lef Makefile
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

export DONT_USE KIT_TECH_LEF KIT_CELL_LEF KIT_LIBERTY

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

LANE         := vsu_lane
TOP          := vsu
LANE_DIR     := $(BUILD)/$(LANE)
TOP_DIR      := $(BUILD)/$(TOP)

LANE_SDC     ?= constraints/$(LANE).sdc
TOP_SDC      ?= constraints/$(TOP).sdc
SDC_FILES    := $(wildcard constraints/*.sdc) $(wildcard $(CONSTRAINTS_DIR)/*.sdc)

# The SDC's port budgets come from the sign-off installation's procedures.
SDC_LIBRARY_DIR ?= /opt/signoff

# A variant with patches builds a patched copy of the RTL and testbench, in
# its build folder.
TREE_RTL     := $(sort $(wildcard rtl/*.v))
TREE_TB      := $(sort $(wildcard tb/*.sv tb/models/*.v))
ifeq ($(TREE_PATCHES),)
RTL_DIR      := rtl
TB_DIR       := tb
else
TREE         := $(BUILD)/tree
RTL_DIR      := $(TREE)/rtl
TB_DIR       := $(TREE)/tb
endif

LANE_RTL     := $(patsubst rtl/%,$(RTL_DIR)/%,$(sort $(wildcard rtl/vsu_lane*.v)) rtl/vsu_clock_gate.v)
TOP_RTL      := $(patsubst rtl/%,$(RTL_DIR)/%,$(TREE_RTL))

# The lane is hardened once, so the top sees it as its abstract and the timing
# view of the placed lane. The typical and fast views serve sign-off.
LANE_LEF     := $(LANE_DIR)/abstract/$(LANE).lef
LANE_LIBERTY := $(LANE_DIR)/abstract/$(LANE)_$(SLOW_CORNER).lib
LANE_VIEWS   := $(foreach corner,$(filter-out $(SLOW_CORNER),$(ALL_CORNERS)),$(LANE_DIR)/abstract/$(LANE)_$(corner).lib)

$(LANE)_RTL            := $(LANE_RTL)
$(LANE)_SDC            := $(LANE_SDC)
$(LANE)_BLACKBOXES     :=
$(LANE)_MACRO_LEF      :=
$(LANE)_MACRO_LIBERTY  :=
$(LANE)_PARTITION_SCAN :=

$(TOP)_RTL             := $(TOP_RTL)
$(TOP)_SDC             := $(TOP_SDC)
$(TOP)_BLACKBOXES      := $(LANE)
$(TOP)_MACRO_LEF       := $(SRAM_LEF) $(LANE_LEF)
$(TOP)_MACRO_LIBERTY   := $(SRAM_LIBERTY) $(LANE_LIBERTY)
$(TOP)_PARTITION_SCAN  := $(LANE_DIR)/reports/scan_chains.rpt

# Each level's settings: the variant's file, which sources the shared one,
# and through the folders of SETTINGS_FROM those of another variant
$(LANE)_SETTINGS       := $(VARIANT_DIR)/$(LANE).cfg.tcl
$(TOP)_SETTINGS        := $(VARIANT_DIR)/$(TOP).cfg.tcl
$(LANE)_SETTINGS_FILES := $(VARIANT_DIR)/$(LANE).cfg.tcl $(SETTINGS_FROM:%=%/$(LANE).cfg.tcl) flow/$(LANE).cfg.tcl
$(TOP)_SETTINGS_FILES  := $(VARIANT_DIR)/$(TOP).cfg.tcl $(SETTINGS_FROM:%=%/$(TOP).cfg.tcl) flow/$(TOP).cfg.tcl

# With a cold and a hot corner, placement and the later stages repair at four
# scenes, each with the kit's cells and the macros' views of its corner. The
# placed top takes the placed lane's views, the later stages the routed
# lane's. Without them the stages read the slow and fast corners alone.
$(LANE)_place_liberty   =
$(TOP)_place_liberty    = $(SRAM_LIBERTY) $(LANE_DIR)/abstract/$(LANE)_$(1).lib
SCENE_CORNERS          := slow:$(SLOW_CORNER) fast:$(FAST_CORNER) cold:$(COLD_CORNER) hot:$(HOT_CORNER)
scene_corner            = $(word 2,$(subst :, ,$(1)))

# $(call flow_scenes,LIBERTY_FUNCTION) and $(call scene_files,LIBERTY_FUNCTION)
flow_scenes = $(if $(COLD_CORNER),$(foreach scene,$(SCENE_CORNERS),$(firstword $(subst :, ,$(scene))) \
    {$(call kit_liberty,$(call scene_corner,$(scene))) $(call $(1),$(call scene_corner,$(scene)))}))
scene_files = $(if $(COLD_CORNER),$(foreach corner,$(SLOW_CORNERS) $(FAST_CORNERS),$(call kit_liberty,$(corner)) $(call $(1),$(corner))))

# The lane's chain length comes with its placement
$(LANE_DIR)/reports/scan_chains.rpt: $(LANE_DIR)/4_place.odb

# ------------------------------------------------------------------------------
# Patched tree
# ------------------------------------------------------------------------------

# The patches apply in their order to a fresh copy of rtl/ and tb/.
ifneq ($(TREE_PATCHES),)
$(TREE)/patched: $(TREE_PATCHES) $(TREE_RTL) $(TREE_TB)
	rm -rf $(TREE) && mkdir -p $(TREE)
	cp -r rtl tb $(TREE)/
	for patch in $(TREE_PATCHES); do \
	    patch -d $(TREE) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; done
	touch $@

$(TOP_RTL) $(patsubst tb/%,$(TB_DIR)/%,$(TREE_TB)): $(TREE)/patched ;
endif

tree: $(TOP_RTL) $(patsubst tb/%,$(TB_DIR)/%,$(TREE_TB)) $(DESIGN_FILES)

.PHONY: tree

# A variant whose sign-off takes another variant's design files (DESIGN_FROM)
# gets a copy of them in its build folder, with that variant's build paths
# turned into its own, so that none of its checks reads the other's build.
ifneq ($(DESIGN_FROM),)
$(BUILD)/%.json: $(DESIGN_FROM)/%.json
	@mkdir -p $(@D)
	sed 's#"build/$(notdir $(DESIGN_FROM))/#"build/$(VARIANT)/#' $< > $@
endif

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Its hash file is rewritten only then.
define content_hash
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^) | sed 's/  .*\// /'; echo '$(1)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# ------------------------------------------------------------------------------
# Stages of one level
# ------------------------------------------------------------------------------

FLOW_SCRIPTS := flow/setup.tcl flow/kit.tcl flow/checks.tcl

# $(call level_rules,LEVEL)
define level_rules

$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/hash/synth.sha: $$($(1)_RTL) $$($(1)_SDC) $(SDC_FILES) tools/synth.tcl $(SYNTH_LIBERTY) \
        $$($(1)_MACRO_LIBERTY) $$($(1)_MACRO_LEF) FORCE
	$$(call content_hash,$(1) $$($(1)_BLACKBOXES) $(DONT_USE)$$(if $$(SYNTH_EFFORT), effort $$(SYNTH_EFFORT)))

$$($(1)_DIR)/synth/netlist.v: $$($(1)_DIR)/hash/synth.sha
	@mkdir -p $$(@D)/stages $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_STAGES=$$(@D)/stages \
	SYNTH_REPORTS=$$($(1)_DIR)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(SYNTH_LIBERTY) $$($(1)_MACRO_LIBERTY)" \
	SYNTH_LEF="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $$($(1)_MACRO_LEF)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR="$(SDC_LIBRARY_DIR) $(CONSTRAINTS_DIR)" \
	SYNTH_SOURCES="$$($(1)_RTL)" \
	$$(call synthesize,$$($(1)_DIR)/logs/synth.log)

$(1)_FLOW_ENV = FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_SDC=$$($(1)_SDC) \
	FLOW_SETTINGS=$$($(1)_SETTINGS) FLOW_REPORTS=$$($(1)_DIR)/reports \
	FLOW_NETLIST=$$($(1)_DIR)/synth/netlist.v \
	FLOW_MACRO_LEF="$$($(1)_MACRO_LEF)" FLOW_MACRO_LIBERTY="$$($(1)_MACRO_LIBERTY)" \
	FLOW_PARTITION_SCAN=$$($(1)_PARTITION_SCAN)

$$($(1)_DIR)/hash/floorplan.sha: $$($(1)_DIR)/synth/netlist.v $$($(1)_SDC) $(SDC_FILES) flow/floorplan.tcl \
        $$($(1)_SETTINGS_FILES) $(FLOW_SCRIPTS) $$($(1)_MACRO_LEF) $$($(1)_MACRO_LIBERTY) $$($(1)_FLOORPLAN_FILES) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/hash/floorplan.sha
	$$($(1)_FLOW_ENV) FLOW_IN= FLOW_OUT=$$@ \
	$$(call layout,flow/floorplan.tcl,$$($(1)_DIR)/logs/1_floorplan.log)

$$($(1)_DIR)/hash/pdn.sha: $$($(1)_DIR)/1_floorplan.odb flow/pdn.tcl $$($(1)_SETTINGS_FILES) \
        $(FLOW_SCRIPTS) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/2_pdn.odb: $$($(1)_DIR)/hash/pdn.sha
	$$($(1)_FLOW_ENV) FLOW_IN=$$($(1)_DIR)/1_floorplan.odb FLOW_OUT=$$@ \
	$$(call layout,flow/pdn.tcl,$$($(1)_DIR)/logs/2_pdn.log)

$$($(1)_DIR)/hash/scan.sha: $$($(1)_DIR)/2_pdn.odb flow/scan_swap.tcl $$($(1)_SETTINGS_FILES) \
        $(FLOW_SCRIPTS) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/3_scan.odb: $$($(1)_DIR)/hash/scan.sha
	$$($(1)_FLOW_ENV) FLOW_IN=$$($(1)_DIR)/2_pdn.odb FLOW_OUT=$$@ \
	$$(call layout,flow/scan_swap.tcl,$$($(1)_DIR)/logs/3_scan.log)

$$($(1)_DIR)/hash/place.sha: $$($(1)_DIR)/3_scan.odb flow/place.tcl flow/pins.tcl flow/spares.tcl $$($(1)_SETTINGS_FILES) \
        $(FLOW_SCRIPTS) $$($(1)_PARTITION_SCAN) $$(call scene_files,$(1)_place_liberty) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/hash/place.sha
	$$($(1)_FLOW_ENV) FLOW_SCENES="$$(call flow_scenes,$(1)_place_liberty)" FLOW_IN=$$($(1)_DIR)/3_scan.odb FLOW_OUT=$$@ \
	$$(call layout,flow/place.tcl,$$($(1)_DIR)/logs/4_place.log)

endef

$(eval $(call level_rules,$(LANE)))
$(eval $(call level_rules,$(TOP)))

# ------------------------------------------------------------------------------
# Lane abstract
# ------------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, without the
# SDC's driving cells, which the top times itself. The slow session also
# writes the LEF.
$(LANE_DIR)/hash/abstract.sha: $(LANE_DIR)/4_place.odb flow/abstract.tcl $(LANE_SDC) $(SDC_FILES) \
        $(FLOW_SCRIPTS) FORCE
	$(call content_hash,$(LANE))

# $(call lane_view,CORNER,LEF)
define lane_view
@mkdir -p $(LANE_DIR)/abstract
$(vsu_lane_FLOW_ENV) FLOW_IN=$(LANE_DIR)/4_place.odb FLOW_ABSTRACT=$(LANE_DIR)/abstract \
KIT_LIBERTY=$(CELLS)/lib/sky130_fd_sc_hd__$(1).lib FLOW_CORNER=$(1) FLOW_LEF=$(2) \
$(call layout,flow/abstract.tcl,$(LANE_DIR)/logs/5_abstract_$(1).log)
endef

$(LANE_LEF) $(LANE_LIBERTY) &: $(LANE_DIR)/hash/abstract.sha
	$(call lane_view,$(SLOW_CORNER),$(LANE_LEF))

$(LANE_VIEWS): $(LANE_DIR)/abstract/$(LANE)_%.lib: $(LANE_DIR)/hash/abstract.sha
	$(call lane_view,$*,)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed lane, the last netlist of the CI flow, against its RTL
$(LANE_DIR)/hash/equivalence.sha: $(LANE_DIR)/4_place.odb $(LANE_RTL) tools/tools.mk FORCE
	$(call content_hash,$(LANE))

$(LANE_DIR)/equivalence/passed: $(LANE_DIR)/hash/equivalence.sha
	$(call equivalence,$(LANE_DIR)/equivalence,$(LANE),$(LANE_DIR)/4_place.v,\
	    $(LANE_DIR)/synth/stages,$(KIT_LIBERTY),$(LANE_RTL),clk,scan_out)
	touch $@

# ------------------------------------------------------------------------------
# Floorplan and scan check
# ------------------------------------------------------------------------------

OPENROAD_EXE ?= openroad

# $(call check_floorplan,LEVEL)
define check_floorplan
CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/4_place.def CHECK_SETTINGS=$($(1)_SETTINGS) \
CHECK_TARGETS=$(VARIANT_DIR)/floorplan_targets.tcl \
CHECK_SDC=$($(1)_SDC) CHECK_MACRO_LEF="$($(1)_MACRO_LEF)" CHECK_MACRO_LIBERTY="$($(1)_MACRO_LIBERTY)" \
$(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
    2>&1 | tee $(BUILD)/$(1)/reports/check_floorplan.rpt | grep '^check_floorplan:'
endef

lane-check: $(LANE_DIR)/4_place.odb
	$(call check_floorplan,$(LANE))

top-check: $(TOP_DIR)/4_place.odb
	$(call check_floorplan,$(TOP))

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# $(call picture,LEVEL,PNG)
define picture
PICTURE_DEF=$(BUILD)/$(1)/4_place.def PICTURE_PNG=$(2) PICTURE_MACRO_LEF="$($(1)_MACRO_LEF)" \
QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit -no_init -no_splash scripts/picture.tcl \
    > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef

$(LANE_DIR)/$(LANE)_placed.png: $(LANE_DIR)/4_place.odb scripts/picture.tcl
	$(call picture,$(LANE),$@)

$(TOP_DIR)/$(TOP)_placed.png: $(TOP_DIR)/4_place.odb scripts/picture.tcl
	$(call picture,$(TOP),$@)

picture: $(LANE_DIR)/$(LANE)_placed.png $(TOP_DIR)/$(TOP)_placed.png

# ------------------------------------------------------------------------------
# CI
# ------------------------------------------------------------------------------

# Every stage of the flow stops on a constraint that matches nothing, an
# unconstrained endpoint or unclocked register, an illegal macro or an
# unconnected supply. The steps run in this order, each into its own log, and
# the run fails if any of them failed.
CI_STEPS := lane-place lane-equivalence lane-check lane-abstract top-place top-check \
            lane-early top-early

ci:
	@mkdir -p $(BUILD)/ci
	@failed=""; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	    step_start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	        printf 'ci: %-17s passed  %4d s\n' $$step $$(( $$(date +%s) - step_start )); \
	    else \
	        printf 'ci: %-17s FAILED  %4d s, see %s\n' $$step $$(( $$(date +%s) - step_start )) $(BUILD)/ci/$$step.log; \
	        tail -8 $(BUILD)/ci/$$step.log | sed 's/^/    /'; \
	        failed="$$failed $$step"; \
	    fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	if [ -n "$$failed" ]; then echo "ci: FAILED:$$failed"; exit 1; fi; \
	echo "ci: passed"

# ------------------------------------------------------------------------------
# Released layouts
# ------------------------------------------------------------------------------

# Each release's variant rebuilds its layout exactly: base is layout R9 of
# release 1.0, compact the layout of release 2.0 as run RS6 built it, bin91
# the layout of release 3.0 as run B9 built it, lp91 the layout of release 3.1
# as run M1 built it from a clean checkout of its release commit, im512 the
# layout of release 4.0 as run M8 built it from a clean checkout of its
# release commit (equal byte for byte to run M7's), im512b the layout of
# release 4.1 as run Q3 built it from a clean checkout of its release commit
# (equal byte for byte to run Q2's). The
# checksums of the routed DEFs and the synthesized and routed netlists of both
# levels are written once by NAME-record from the release's build folder, and
# NAME-rebuild builds the variant and compares it with them. Only the variants
# listed in RELEASED have these targets.
RELEASED     := base compact bin91 lp91 im512 im512b
LAYOUT_FILES := vsu_lane/synth/netlist.v vsu_lane/final.v vsu_lane/final.def \
                vsu/synth/netlist.v vsu/final.v vsu/final.def

# A GDS holds the date that it was written, so its checksum changes with every
# stream. The GDS of both levels is compared by the digests of its layers and
# hierarchy instead, which NAME-record-gds writes once from a build folder
# whose checksums match the release's.
LAYOUT_GDS   := vsu_lane/final.gds vsu/final.gds
GDS_DIGEST    = $(PYTHON_EXE) $(CURDIR)/scripts/gds_digest.py

base_SUMS        := variants/base/layout_r9.sha256
base_DIGESTS     := variants/base/gds_r9.digest
base_LAYOUT      := layout R9 (release 1.0)
compact_SUMS     := variants/compact/layout_rs6.sha256
compact_DIGESTS  := variants/compact/gds_rs6.digest
compact_LAYOUT   := release 2.0's layout, as run RS6 built it
bin91_SUMS       := variants/bin91/layout_b9.sha256
bin91_DIGESTS    := variants/bin91/gds_b9.digest
bin91_LAYOUT     := release 3.0's layout, as run B9 built it
lp91_SUMS        := variants/lp91/layout_m1.sha256
lp91_DIGESTS     := variants/lp91/gds_m1.digest
lp91_LAYOUT      := release 3.1's layout, as run M1 built it
im512_SUMS       := variants/im512/layout_m8.sha256
im512_DIGESTS    := variants/im512/gds_m8.digest
im512_LAYOUT     := release 4.0's layout, as run M8 built it
im512b_SUMS      := variants/im512b/layout_q3.sha256
im512b_DIGESTS   := variants/im512b/gds_q3.digest
im512b_LAYOUT    := release 4.1's layout, as run Q3 built it
R9_BUILD         ?= $(BUILD_ROOT)/base
RS6_BUILD        ?= $(BUILD_ROOT)/compact
B9_BUILD         ?= $(BUILD_ROOT)/bin91
M1_BUILD         ?= $(BUILD_ROOT)/lp91
M8_BUILD         ?= $(BUILD_ROOT)/im512
Q3_BUILD         ?= $(BUILD_ROOT)/im512b
base_RECORD_FROM    = $(R9_BUILD)
compact_RECORD_FROM = $(RS6_BUILD)
bin91_RECORD_FROM   = $(B9_BUILD)
lp91_RECORD_FROM    = $(M1_BUILD)
im512_RECORD_FROM   = $(M8_BUILD)
im512b_RECORD_FROM  = $(Q3_BUILD)

# $(call layout_record,VARIANT)
define layout_record
@for file in $(LAYOUT_FILES); do [ -f $($(1)_RECORD_FROM)/$$file ] \
    || { echo "$(1)-record: FAIL $($(1)_RECORD_FROM)/$$file: no such file"; exit 1; }; done
{ echo "# Checksums of $($(1)_LAYOUT), generated by make $(1)-record"; \
  echo "# from that layout's build folder; $(1)-rebuild compares a build with them."; \
  cd $($(1)_RECORD_FROM) && sha256sum $(LAYOUT_FILES); } > $($(1)_SUMS)
@cat $($(1)_SUMS)
endef

# A GDS older than the database of its folder was streamed from an earlier
# layout, so it is not recorded.
# $(call gds_streamed,TARGET,FOLDER,GDS_FILES)
define gds_streamed
@for file in $(3); do \
    [ -f $(2)/$$file ] || { echo "$(1): FAIL $(2)/$$file: no such file"; exit 1; }; \
    database=$(2)/$$(dirname $$file)/final.odb; \
    [ -f $$database ] || { echo "$(1): FAIL $$database: no such file"; exit 1; }; \
    [ ! $(2)/$$file -ot $$database ] || { echo "$(1): FAIL $(2)/$$file is older than $$database"; exit 1; }; \
done
endef

# $(call gds_record,TARGET,FOLDER,GDS_FILES,DIGESTS,TITLE,REBUILD,SOURCE)
define gds_record
$(call gds_streamed,$(1),$(2),$(3))
{ echo "# GDS digests of $(5), generated by make $(1)"; \
  echo "# with scripts/gds_digest.py from $(7)."; \
  echo "# $(6) compares a build's GDS with them."; \
  cd $(2) && $(GDS_DIGEST) $(3); } > $(4).new || { rm -f $(4).new; exit 1; }
mv $(4).new $(4)
@cat $(4)
endef

GDS_SOURCE := a build whose DEFs and netlists matched its checksums

# The folder's checksums are checked first, as the GDS record also runs alone.
# $(call layout_record_gds,VARIANT)
define layout_record_gds
@cd $($(1)_RECORD_FROM) && grep -v '^#' $(CURDIR)/$($(1)_SUMS) | sha256sum --strict --quiet -c - \
    || { echo "$(1)-record-gds: FAIL $($(1)_RECORD_FROM) is not $($(1)_LAYOUT)"; exit 1; }
$(call gds_record,$(1)-record-gds,$($(1)_RECORD_FROM),$(LAYOUT_GDS),$($(1)_DIGESTS),$($(1)_LAYOUT),$(1)-rebuild,$(GDS_SOURCE))
endef

# The paths of a record are taken from FOLDER, and the pass or FAIL line names
# SUBJECT, or FOLDER if there is none.
# $(call layout_compare,TARGET,FOLDER,SUMS,DIGESTS,TITLE,SUBJECT)
define layout_compare
@cd $(2) || { echo "$(1): FAIL $(2): no such folder"; exit 1; }; status=0; \
{ grep -v '^#' $(CURDIR)/$(3) | sha256sum --strict -c -; } 2>&1 | sed 's/^/$(1): /' || status=1; \
$(GDS_DIGEST) --check $(CURDIR)/$(4) 2>&1 | sed 's/^/$(1): /' || status=1; \
if [ $$status -eq 0 ]; then echo "$(1): pass, $(or $(6),$(2)) is $(5)"; \
else echo "$(1): FAIL, $(or $(6),$(2)) differs from $(5)"; exit 1; fi
endef

# $(call layout_rebuild,VARIANT)
define layout_rebuild
$(MAKE) --no-print-directory VARIANT=$(1) lane-finish top-finish lane-gds top-gds \
    || { echo "$(1)-rebuild: FAIL, the build of $(BUILD_ROOT)/$(1) stopped"; exit 1; }
$(call layout_compare,$(1)-rebuild,$(BUILD_ROOT)/$(1),$($(1)_SUMS),$($(1)_DIGESTS),$($(1)_LAYOUT))
endef

$(foreach variant,$(RELEASED),$(variant)-record):
	$(call layout_record,$(patsubst %-record,%,$@))
	$(MAKE) --no-print-directory $@-gds

$(foreach variant,$(RELEASED),$(variant)-record-gds):
	$(call layout_record_gds,$(patsubst %-record-gds,%,$@))

$(foreach variant,$(RELEASED),$(variant)-rebuild):
	$(call layout_rebuild,$(patsubst %-rebuild,%,$@))

.PHONY: $(foreach variant,$(RELEASED),$(variant)-record $(variant)-record-gds $(variant)-rebuild)

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

# Constraints and taps of each placed level against its limits. The top's
# paths into the lanes are judged by the placed lane's views at every corner.
# $(call early_signoff,LEVEL,OPTIONS)
define early_signoff
signoff run $($(1)_SIGNOFF) --early $(BUILD)/$(1)/4_place.def --out $(BUILD)/ci/early_$(1) $(2) \
    > $(BUILD)/$(1)/logs/early_signoff.log 2>&1 || { cat $(BUILD)/$(1)/logs/early_signoff.log; exit 1; }
cat $(BUILD)/$(1)/logs/early_signoff.log
grep -q '^SIGNOFF PARTIAL' $(BUILD)/$(1)/logs/early_signoff.log
endef

lane-early: $(LANE_DIR)/4_place.odb $(DESIGN_FILES)
	$(call early_signoff,$(LANE))

top-early: $(TOP_DIR)/4_place.odb $(LANE_VIEWS) $(DESIGN_FILES)
	$(call early_signoff,$(TOP),-D lane_views=$(LANE_DIR)/abstract)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

lane-synth:      $(LANE_DIR)/synth/netlist.v
lane-floorplan:  $(LANE_DIR)/1_floorplan.odb
lane-pdn:        $(LANE_DIR)/2_pdn.odb
lane-scan:       $(LANE_DIR)/3_scan.odb
lane-place:      $(LANE_DIR)/4_place.odb
lane-abstract:   $(LANE_LEF) $(LANE_LIBERTY) $(LANE_VIEWS)
lane-equivalence: $(LANE_DIR)/equivalence/passed

top-synth:       $(TOP_DIR)/synth/netlist.v
top-floorplan:   $(TOP_DIR)/1_floorplan.odb
top-pdn:         $(TOP_DIR)/2_pdn.odb
top-scan:        $(TOP_DIR)/3_scan.odb
top-place:       $(TOP_DIR)/4_place.odb

all: lane-place lane-abstract top-place picture

.PHONY: all ci picture lane-check top-check lane-early top-early lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-abstract lane-equivalence \
        top-synth top-floorplan top-pdn top-scan top-place

# ------------------------------------------------------------------------------
# Test
# ------------------------------------------------------------------------------

# The README's test command. Each step is a make target; the summary line
# counts them. Release 1.0's floorplan, release 2.0's compact outline, which
# the later releases keep, release 3.0's speed bin, whose layout release 3.1
# keeps, release 4.0's layout, which release 4.1 replaces, and change request
# 1 of release 2.1 are checked by make test-base, make test-compact, make
# test-bin91, make test-im512 and make test-cr1 instead, so that CI places
# three layout variants and keeps near 20 minutes. Change request 1's steps
# are made on the compact variant. The function checks of the 512-instruction
# store run once, on im512's tree.
CI_VARIANTS  := $(filter-out base compact bin91 im512,$(VARIANTS))
TEST_STEPS ?= function-check check-collision $(foreach variant,$(CI_VARIANTS),ci-$(variant) place-checks-$(variant)) \
              lp91-function lp91-mutants im512-function im512-mutants

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "test: $$step"; \
	    case $$step in cr1-*) variant=VARIANT=compact;; *) variant=;; esac; \
	    if $(MAKE) --no-print-directory $$variant $$step; then \
	        passed=$$((passed + 1)); echo "test: $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "test: $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of the function: lock, design, testbench, coverage and mutants at
# the top, where the lanes are tested in place
function-check:
	signoff run signoff/vsu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# The project's own checks on the placed netlists of the CI flow: reset from
# X, scan shift through every chain, lane utilization and six threads. It
# follows the ci step, which builds those netlists.
place-checks:
	$(MAKE) --no-print-directory CHECK_STAGE=place check-reset check-scan check-utilization check-threads6 \
	    $(VARIANT_CHECKS)

test-base:
	$(MAKE) --no-print-directory TEST_STEPS="ci-base place-checks-base" test

test-compact:
	$(MAKE) --no-print-directory TEST_STEPS="ci-compact place-checks-compact" test

test-bin91:
	$(MAKE) --no-print-directory TEST_STEPS="ci-bin91 place-checks-bin91 bin91-function" test

test-cr1:
	$(MAKE) --no-print-directory TEST_STEPS="cr1-function cr1-mutants cr1-frozen" test

test-im512:
	$(MAKE) --no-print-directory TEST_STEPS="ci-im512 place-checks-im512" test

# Each variant through placement, in its own build folder
$(foreach variant,$(VARIANTS),ci-$(variant)):
	$(MAKE) --no-print-directory VARIANT=$(patsubst ci-%,%,$@) ci

$(foreach variant,$(VARIANTS),place-checks-$(variant)):
	$(MAKE) --no-print-directory VARIANT=$(patsubst place-checks-%,%,$@) place-checks

.PHONY: test test-base test-compact test-bin91 test-cr1 test-im512 function-check place-checks $(foreach variant,$(VARIANTS),ci-$(variant) place-checks-$(variant))

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# The checks read each level's final layout. CHECK_STAGE=place runs them on the
# placed netlists instead, with placement parasitics and no clock tree, which
# tries them out but signs nothing off. They build none of their inputs, and a
# missing input fails the check. CHECK_BUILD can name a copy of the build
# folder, so that a run of the flow can't change the files under a check.
CHECK_STAGE  ?= final
CHECK_BUILD  ?= $(BUILD)
CHECK_DIR    ?= $(BUILD)/checks
CHECK_LOGS   := $(CHECK_DIR)/logs
STA_EXE      ?= sta

KIT_VERILOG  := $(CELLS)/verilog/primitives.v $(CELLS)/verilog/sky130_fd_sc_hd.v

# Every simulation takes the kit's cell models in zero delay, and the memory
# models arm their collision stop on the core reset of the enclosing vsu, as
# the testbench's defines in the design files say too.
SIM_DEFINES  := -DFUNCTIONAL -DUNIT_DELAY= -DVSU_CORE_RESET
MACRO_MODELS := $(sort $(wildcard tb/models/*.v))

ifeq ($(CHECK_STAGE),place)
check_netlist     = $(CHECK_BUILD)/$(1)/4_place.v
check_def         = $(CHECK_BUILD)/$(1)/4_place.def
check_spef        = $(CHECK_DIR)/spef/$(1)_place.spef
CHECK_PARASITICS := estimated
CHECK_CLOCK_TREE := none
else ifeq ($(CHECK_STAGE),final)
check_netlist     = $(CHECK_BUILD)/$(1)/final.v
check_def         = $(CHECK_BUILD)/$(1)/final.def
check_spef        = $(CHECK_BUILD)/$(1)/spef/$(1)_$(2).spef
CHECK_PARASITICS := extracted
CHECK_CLOCK_TREE := built
else
$(error CHECK_STAGE is final or place, not $(CHECK_STAGE))
endif

# Placement parasitics of each level, one file for both corners
$(CHECK_DIR)/spef/%_place.spef: $(CHECK_BUILD)/%/4_place.def scripts/estimate_spef.tcl flow/kit.tcl
	@mkdir -p $(@D) $(CHECK_LOGS)
	ESTIMATE_DEF=$< ESTIMATE_SPEF=$@ ESTIMATE_MACRO_LEF="$($*_MACRO_LEF)" \
	ESTIMATE_MACRO_LIBERTY="$($*_MACRO_LIBERTY)" \
	$(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS) scripts/estimate_spef.tcl \
	    > $(CHECK_LOGS)/estimate_$*.log 2>&1 || { tail -20 $(CHECK_LOGS)/estimate_$*.log; exit 1; }

CHECK_SPEF := $(if $(filter place,$(CHECK_STAGE)),$(call check_spef,$(LANE)) $(call check_spef,$(TOP)))

# ------------------------------------------------------------------------------
# Reset simulation
# ------------------------------------------------------------------------------

# Both resets from X on the RTL and the netlists, then each reset alone from
# random start states. The testbench prints PASS only when it reached its end.
# CHECK_RTL can name a patched copy of the RTL. A variant whose testbench takes
# the core period as a plusarg sets CHECK_PERIOD_PRINTED, and each run must
# then print that period.
RESET_SEEDS ?= 1 2 3
CHECK_RTL   ?= $(TOP_RTL)
CHECK_PERIOD_PRINTED ?=
PRINTED_PERIOD := $(shell printf '%.2f' $(CORE_PERIOD))

# $(call reset_files,NAME,SOURCES)
define reset_files
@mkdir -p $(CHECK_DIR)/reset $(CHECK_LOGS)
@printf '%s\n' $(SIM_DEFINES) $(KIT_VERILOG) $(MACRO_MODELS) $(2) $(TB_DIR)/vsu_reset_tb.sv \
    > $(CHECK_DIR)/reset/$(1).f
endef

# $(call reset_run,NAME,FILES,RESET,SEED,RECIPE)
define reset_run
@printf '%s\n' "-f $(CHECK_DIR)/reset/$(2).f" "+reset=$(3)" "+period_ns=$(CORE_PERIOD)" > $(CHECK_DIR)/reset/$(1).f
$(call $(5),$(CHECK_DIR)/reset/$(1).f,vsu_reset_tb,$(4),$(CHECK_LOGS)/reset_$(1).log,vsu)
@grep -q '^RESET PASS' $(CHECK_LOGS)/reset_$(1).log \
    || { tail -5 $(CHECK_LOGS)/reset_$(1).log; echo "check-reset: FAIL $(1)"; exit 1; }
$(if $(CHECK_PERIOD_PRINTED),@grep -q 'clk period $(PRINTED_PERIOD) ns' $(CHECK_LOGS)/reset_$(1).log \
    || { echo "check-reset: FAIL $(1) did not run at $(PRINTED_PERIOD) ns"; exit 1; })
@echo "check-reset: $(1): $$(grep '^RESET PASS' $(CHECK_LOGS)/reset_$(1).log)"

endef

check-reset: $(TB_DIR)/vsu_reset_tb.sv $(CHECK_RTL) $(MACRO_MODELS)
	$(call reset_files,rtl,$(CHECK_RTL))
	$(call reset_run,rtl_both,rtl,both,1,simulate_cells)
	$(foreach seed,$(RESET_SEEDS),$(call reset_run,rtl_core_$(seed),rtl,core,$(seed),simulate_random_start))
	$(foreach seed,$(RESET_SEEDS),$(call reset_run,rtl_fabric_$(seed),rtl,fabric,$(seed),simulate_random_start))
	@for file in $(call check_netlist,$(LANE)) $(call check_netlist,$(TOP)); do \
	    [ -f $$file ] || { echo "check-reset: FAIL $$file: no such file"; exit 1; }; done
	$(call reset_files,netlist,$(call check_netlist,$(LANE)) $(call check_netlist,$(TOP)))
	$(call reset_run,netlist_both,netlist,both,1,simulate_cells)
	$(call reset_run,netlist_core_1,netlist,core,1,simulate_random_start)
	$(call reset_run,netlist_fabric_1,netlist,fabric,1,simulate_random_start)
	@echo "check-reset: passed on $(CHECK_STAGE) netlists"

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# Chain lengths come from the scan report of the placement, which the later
# stages keep.
# $(call scan_run,LEVEL,SOURCES,DEFINES)
define scan_run
@mkdir -p $(CHECK_DIR)/scan $(CHECK_LOGS)
@for file in $(2) $(CHECK_BUILD)/$(1)/reports/scan_chains.rpt; do \
    [ -f $$file ] || { echo "check-scan: FAIL $$file: no such file"; exit 1; }; done
@printf '%s\n' $(SIM_DEFINES) $(3) $(KIT_VERILOG) $(2) $(TB_DIR)/vsu_scan_tb.sv \
    > $(CHECK_DIR)/scan/$(1).f
tclsh scripts/scan_plusargs.tcl $(CHECK_BUILD)/$(1)/reports/scan_chains.rpt >> $(CHECK_DIR)/scan/$(1).f
$(call simulate_cells,$(CHECK_DIR)/scan/$(1).f,vsu_scan_tb,1,$(CHECK_LOGS)/scan_$(1).log)
@grep -E '^SCAN (chain|PASS)' $(CHECK_LOGS)/scan_$(1).log
@grep -q '^SCAN PASS' $(CHECK_LOGS)/scan_$(1).log \
    || { tail -5 $(CHECK_LOGS)/scan_$(1).log; echo "check-scan: FAIL $(1)"; exit 1; }
endef

check-scan-lane: $(TB_DIR)/vsu_scan_tb.sv scripts/scan_plusargs.tcl
	$(call scan_run,$(LANE),$(call check_netlist,$(LANE)),-DSCAN_LANE)

check-scan-top: $(TB_DIR)/vsu_scan_tb.sv scripts/scan_plusargs.tcl $(MACRO_MODELS)
	$(call scan_run,$(TOP),$(MACRO_MODELS) $(call check_netlist,$(LANE)) $(call check_netlist,$(TOP)),)

check-scan: check-scan-lane check-scan-top

# ------------------------------------------------------------------------------
# Clock tree and flat timing
# ------------------------------------------------------------------------------

# Limits of the specification's clock tree section, at every corner; the clock
# slew limit is the SDC's. The clock tree check also runs at the typical corner,
# where sign-off checks the clock pins' slew.
CLOCK_MAX_INSERTION ?= 6.0
CLOCK_MAX_SKEW      ?= 0.7

CHECK_SDC_DIR ?= constraints

# Ports whose worst setup and hold paths the flat timing lists apart
CHECK_PORTS   ?=

# $(call flat_env,CORNER,MODE)
flat_env = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(CHECK_SDC_DIR)/$(TOP)_$(2).sdc \
    FLAT_LIBERTY="$(CELLS)/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBERTY)" \
    FLAT_TOP_NETLIST=$(call check_netlist,$(TOP)) FLAT_LANE_NETLIST=$(call check_netlist,$(LANE)) \
    FLAT_TOP_SPEF=$(call check_spef,$(TOP),$(1)) FLAT_LANE_SPEF=$(call check_spef,$(LANE),$(1)) \
    FLAT_PARASITICS=$(CHECK_PARASITICS) FLAT_CLOCK_TREE=$(CHECK_CLOCK_TREE) \
    CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) FLAT_PORTS="$(CHECK_PORTS)"

# Every corner and mode runs in a session of its own, and the target fails
# after all of them if any failed.
# $(call flat_sessions,NAME,SCRIPT,CORNERS)
define flat_sessions
@mkdir -p $(CHECK_LOGS)
@failed=0; \
for corner in $(3); do \
    for mode in func shift; do \
        log=$(CHECK_LOGS)/$(1)_$${corner}_$$mode.log; \
        $(call flat_env,$$corner,$$mode) $(STA_EXE) -no_init -no_splash -exit $(2) > $$log 2>&1; \
        status=$$?; \
        grep -E '^$(1): ' $$log; \
        if [ $$status -ne 0 ] || ! grep -q '^$(1): pass' $$log; then \
            grep -m 3 -E '^(Error|\[ERROR)' $$log; \
            echo "$(1): FAIL $$corner $$mode, see $$log"; failed=1; \
        fi; \
    done; \
done; \
exit $$failed
endef

check-clock-tree: scripts/check_clock_tree.tcl scripts/flat_design.tcl $(SRAM_LIBERTY) $(CHECK_SPEF)
	$(call flat_sessions,check_clock_tree,scripts/check_clock_tree.tcl,$(ALL_CORNERS))

check-flat-timing: scripts/flat_timing.tcl scripts/flat_design.tcl $(SRAM_LIBERTY) $(CHECK_SPEF)
	$(call flat_sessions,flat_timing,scripts/flat_timing.tcl,$(SLOW_CORNERS) $(FAST_CORNERS))

# Worst setup slack of each pipeline stage at ss in func, and each chain's sum,
# from the flat design. A report for closure, not a check: it fails only when
# a stage has no path.
chain-slack: scripts/chain_slack.tcl scripts/flat_design.tcl $(SRAM_LIBERTY) $(CHECK_SPEF)
	@mkdir -p $(CHECK_LOGS)
	$(call flat_env,$(SLOW_CORNER),func) $(STA_EXE) -no_init -no_splash -exit scripts/chain_slack.tcl \
	    > $(CHECK_LOGS)/chain_slack_$(CHECK_STAGE).log 2>&1; status=$$?; \
	grep -E '^chain_slack: ' $(CHECK_LOGS)/chain_slack_$(CHECK_STAGE).log; exit $$status

# ------------------------------------------------------------------------------
# Clock buffer chain and release 1.1 targets
# ------------------------------------------------------------------------------

# Stage delay and slew of a repeated clock buffer chain at ss and tt, the
# figures from which the plan's clock tree section derives the trunk
CHAIN_FILES := $(foreach corner,$(SLOW_CORNER) $(TYPICAL_CORNER),runs/clock_chain_$(corner).txt)

clock-chain: $(CHAIN_FILES)

runs/clock_chain_%.txt: scripts/clock_chain.tcl flow/kit.tcl
	@mkdir -p $(CHECK_LOGS)
	CHAIN_LIBERTY=$(CELLS)/lib/sky130_fd_sc_hd__$*.lib CHAIN_OUT=$@ CHAIN_WORK=$(CHECK_DIR)/chain \
	$(OPENROAD_EXE) -exit -no_init -no_splash scripts/clock_chain.tcl > $(CHECK_LOGS)/clock_chain_$*.log 2>&1 \
	    || { tail -20 $(CHECK_LOGS)/clock_chain_$*.log; exit 1; }

# The figures of the release 1.1 clock tree job beside its targets, from the
# own checks' logs, the top's ECO report and both sign-off runs of this build.
# These are not the specification's limits, so make signoff does not run it.
TARGET_LOGS    ?= $(CHECK_LOGS)
TARGET_ECO     ?= $(TOP_DIR)/reports/eco.rpt
TARGET_SIGNOFF ?= $(BUILD_ROOT)/signoff

release-targets: scripts/compare_targets.py
	$(PYTHON_EXE) scripts/compare_targets.py --logs $(TARGET_LOGS) --eco $(TARGET_ECO) \
	    --signoff $(TARGET_SIGNOFF) --record runs/signoff.csv

# The figures of this variant's build beside the targets of release 2.0, which
# ask for release 1.0's margins or better and the compact outline. Like the
# 1.1 comparison it stays out of make signoff.
SIGNOFF_RUN_SUFFIX := $(if $(filter base,$(VARIANT)),,-$(VARIANT))
TARGET_TOP_RUN     ?= $(TOP)$(SIGNOFF_RUN_SUFFIX)
TARGET_LANE_RUN    ?= $(LANE)$(SIGNOFF_RUN_SUFFIX)

release-2-targets: scripts/compare_targets.py
	$(PYTHON_EXE) scripts/compare_targets.py --table 2.0 --logs $(TARGET_LOGS) --signoff $(TARGET_SIGNOFF) \
	    --top-run $(TARGET_TOP_RUN) --lane-run $(TARGET_LANE_RUN)

.PHONY: clock-chain release-targets release-2-targets

# ------------------------------------------------------------------------------
# Clock network and repair buffers by part
# ------------------------------------------------------------------------------

# The routed top's clock network by tree level and region at tt, its latest
# and earliest clk sinks before the skew step, and the repair buffers east of
# CLOCK_PARTS_EAST um. The timing session repeats the ECO stage's own view:
# 6_route.odb on the extraction in eco/, with the lanes' routed views and
# insertion. Only CLOCK_PARTS_DIR and the report are written, so the build and
# power folders can name any build, such as a released one.
CLOCK_PARTS_BUILD   ?= $(BUILD)
CLOCK_PARTS_POWER   ?= $(BUILD_ROOT)/signoff/$(TARGET_TOP_RUN)/power
CLOCK_PARTS_KIT     ?= $(dir $(patsubst %/,%,$(CLOCK_PARTS_BUILD)))kit
CLOCK_PARTS_DIR     ?= $(CHECK_LOGS)/clock_parts
CLOCK_PARTS_REPORT  ?= $(CLOCK_PARTS_DIR)/clock_parts.txt
CLOCK_PARTS_RUN     ?= $(VARIANT)
CLOCK_PARTS_EAST    ?= 1500
CLOCK_PARTS_THREADS ?= 2

clock_parts_liberty = $(foreach macro,$(SRAM_MACROS),$(CLOCK_PARTS_KIT)/$(macro)_TT_1p8V_25C.lib) \
    $(CLOCK_PARTS_BUILD)/$(LANE)/routed/$(LANE)_$(1).lib

clock-parts: THREADS = $(CLOCK_PARTS_THREADS)
clock-parts: scripts/clock_parts.py scripts/clock_parts.tcl scripts/power_parts.py
	@mkdir -p $(CLOCK_PARTS_DIR)
	CLOCK_PARTS_STAGE=layout CLOCK_PARTS_OUT=$(CLOCK_PARTS_DIR)/layout.txt \
	FLOW_IN=$(CLOCK_PARTS_BUILD)/$(TOP)/final.odb \
	$(call layout,scripts/clock_parts.tcl,$(CLOCK_PARTS_DIR)/layout.log)
	CLOCK_PARTS_STAGE=timing CLOCK_PARTS_OUT=$(CLOCK_PARTS_DIR)/timing.txt \
	FLOW_LEVEL=$(TOP) FLOW_THREADS=$(THREADS) FLOW_SDC=$($(TOP)_SDC) \
	FLOW_SETTINGS=$(firstword $($(TOP)_LATE_SETTINGS)) FLOW_REPORTS=$(CLOCK_PARTS_DIR) FLOW_HOOKS=$(LAYOUT_HOOKS) \
	FLOW_IN=$(CLOCK_PARTS_BUILD)/$(TOP)/6_route.odb FLOW_ECO_SPEF=$(CLOCK_PARTS_BUILD)/$(TOP)/eco \
	FLOW_MACRO_LIBERTY="$(call clock_parts_liberty,$(SLOW_CORNER))" \
	FLOW_MACRO_FAST_LIBERTY="$(call clock_parts_liberty,$(FAST_CORNER))" \
	FLOW_SCENES="$(call flow_scenes,clock_parts_liberty)" \
	FLOW_PARTITION_INSERTION=$(CLOCK_PARTS_BUILD)/$(LANE)/reports/final_insertion.rpt \
	$(call layout,scripts/clock_parts.tcl,$(CLOCK_PARTS_DIR)/timing.log)
	$(PYTHON_EXE) scripts/clock_parts.py --build $(CLOCK_PARTS_BUILD)/$(TOP) --power $(CLOCK_PARTS_POWER) \
	    --layout $(CLOCK_PARTS_DIR)/layout.txt --timing $(CLOCK_PARTS_DIR)/timing.txt \
	    --east $(CLOCK_PARTS_EAST) --run "$(CLOCK_PARTS_RUN)" -o $(CLOCK_PARTS_REPORT)

.PHONY: clock-parts

# ------------------------------------------------------------------------------
# Lane utilization
# ------------------------------------------------------------------------------

# The routed lane must lie within half a row of its planned 48%, as its core
# is sized to the nearest row. The placed lane still lacks the tree and most
# repair buffers (about one point in layout F2), so the check on placement
# allows two points.
ifeq ($(CHECK_STAGE),place)
UTILIZATION_TOLERANCE ?= 0.02
else
UTILIZATION_TOLERANCE ?= row
endif

check-utilization: scripts/check_utilization.tcl
	@mkdir -p $(CHECK_LOGS)
	UTILIZATION_DEF=$(call check_def,$(LANE)) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
	UTILIZATION_SETTINGS=$($(LANE)_SETTINGS) \
	$(OPENROAD_EXE) -exit -no_init -no_splash scripts/check_utilization.tcl \
	    > $(CHECK_LOGS)/utilization.log 2>&1; status=$$?; \
	grep '^check_utilization:' $(CHECK_LOGS)/utilization.log; exit $$status

# ------------------------------------------------------------------------------
# Six threads
# ------------------------------------------------------------------------------

# The testbench reads THREADS over AHB and adapts, so only the top's default
# changes, in a copy.
THREADS6_DIR := $(CHECK_DIR)/threads6

# $(call threads6_run,TEST,SEED)
define threads6_run
@printf '%s\n' "-f $(THREADS6_DIR)/files.f" "+test=$(1)" "+seed=$(2)" "+period_ns=$(CORE_PERIOD)" > $(THREADS6_DIR)/$(1).f
$(call simulate,$(THREADS6_DIR)/$(1).f,vsu_tb,$(2),$(CHECK_LOGS)/threads6_$(1).log)
@grep -q '^BENCH PASS' $(CHECK_LOGS)/threads6_$(1).log \
    || { grep -m 5 '^BENCH FAIL' $(CHECK_LOGS)/threads6_$(1).log; echo "check-threads6: FAIL $(1)"; exit 1; }
@grep -q '^run .* clk period $(PRINTED_PERIOD) ns' $(CHECK_LOGS)/threads6_$(1).log \
    || { echo "check-threads6: FAIL $(1) did not run at $(PRINTED_PERIOD) ns"; exit 1; }
@echo "check-threads6: $(1) $$(grep -E '^(run .*cycles|FIGURE slot_cycles)' $(CHECK_LOGS)/threads6_$(1).log | tr '\n' ' ')"

endef

check-threads6: $(TOP_RTL) $(TB_DIR)/vsu_tb.sv $(MACRO_MODELS)
	@mkdir -p $(THREADS6_DIR) $(CHECK_LOGS)
	sed -E 's/^(\s*parameter\s+THREADS\s*=\s*)8\b/\16/' $(RTL_DIR)/vsu.v > $(THREADS6_DIR)/vsu.v
	@grep -Eq '^\s*parameter\s+THREADS\s*=\s*6\b' $(THREADS6_DIR)/vsu.v \
	    || { echo "check-threads6: FAIL no THREADS default of 8 in $(RTL_DIR)/vsu.v"; exit 1; }
	printf '%s\n' $(SIM_DEFINES) +incdir+$(TB_DIR) $(KIT_VERILOG) $(MACRO_MODELS) \
	    $(filter-out $(RTL_DIR)/vsu.v,$(TOP_RTL)) $(THREADS6_DIR)/vsu.v $(TB_DIR)/vsu_tb.sv > $(THREADS6_DIR)/files.f
	$(call threads6_run,threads,3)
	$(call threads6_run,workload,1)

# ------------------------------------------------------------------------------
# Memory collision stop
# ------------------------------------------------------------------------------

# The memory models stop a run at a write and a read of one address at one
# edge once the core reset has acted. The check bench drives each model
# alone: the access before rst_n falls and at the first two edges of the
# reset must not stop its run, the same access after the reset must stop it
# in either model, and without VSU_CORE_RESET the models stop at the first
# such edge. Then a copy of the RTL whose threads issue every four slots
# instead of five must stop in the latency run, where one thread's dependent
# instructions read a register at the edge of its write. A stop passes only
# with the models' message and the simulator's failed exit.
COLLISION_DIR := $(CHECK_DIR)/collision
COLLISION_RUN := +test=latency

# $(call collision_unit,NAME,DEFINES,PLUSARGS,EXPECTED): EXPECTED is pass, or
# the instance whose stop is required
define collision_unit
@printf '%s\n' $(2) $(MACRO_MODELS) $(TB_DIR)/memory_collision_tb.sv $(3) > $(COLLISION_DIR)/$(1).f
@if ( $(call simulate,$(COLLISION_DIR)/$(1).f,memory_collision_tb,1,$(CHECK_LOGS)/collision_$(1).log) ) \
    > /dev/null 2>&1; then status=0; else status=1; fi; \
if [ "$(4)" = pass ]; then \
    [ $$status = 0 ] && grep -q '^COLLISION PASS' $(CHECK_LOGS)/collision_$(1).log \
        || { tail -5 $(CHECK_LOGS)/collision_$(1).log; echo "check-collision: FAIL $(1) was stopped"; exit 1; }; \
    echo "check-collision: $(1): not stopped"; \
else \
    [ $$status = 1 ] || { echo "check-collision: FAIL $(1) was not stopped"; exit 1; }; \
    grep -m 1 -oE '$(4): write and read of address [0-9]+ at one edge at [0-9.]+ ns' \
        $(CHECK_LOGS)/collision_$(1).log | sed 's/^/check-collision: $(1): stopped at /' | grep . \
        || { tail -5 $(CHECK_LOGS)/collision_$(1).log; echo "check-collision: FAIL $(1) stopped without the message of $(4)"; exit 1; }; \
fi
endef

check-collision: $(TOP_RTL) $(TB_DIR)/vsu_tb.sv $(TB_DIR)/memory_collision_tb.sv $(MACRO_MODELS)
	@rm -rf $(COLLISION_DIR) && mkdir -p $(COLLISION_DIR)/rtl $(CHECK_LOGS)
	$(call collision_unit,before_reset,$(SIM_DEFINES),+case=before,pass)
	$(call collision_unit,after_reset_rf,$(SIM_DEFINES),+case=after +macro=rf,u_rf)
	$(call collision_unit,after_reset_imem,$(SIM_DEFINES),+case=after +macro=imem,u_imem)
	$(call collision_unit,no_define,-DFUNCTIONAL,+case=before,u_rf)
	@cp $(TOP_RTL) $(COLLISION_DIR)/rtl/
	@sed -i -E "s/^(\s*spacing <= 3')d4;/\1d3;/" $(COLLISION_DIR)/rtl/vsu_sequencer_thread.v
	@[ "$$(grep -c "spacing <= 3'd3;" $(COLLISION_DIR)/rtl/vsu_sequencer_thread.v)" = 1 ] \
	    || { echo "check-collision: FAIL no five-slot spacing in $(RTL_DIR)/vsu_sequencer_thread.v"; exit 1; }
	@printf '%s\n' $(SIM_DEFINES) +incdir+$(TB_DIR) $(KIT_VERILOG) $(MACRO_MODELS) \
	    $(patsubst $(RTL_DIR)/%,$(COLLISION_DIR)/rtl/%,$(TOP_RTL)) $(TB_DIR)/vsu_tb.sv > $(COLLISION_DIR)/files.f
	@printf '%s\n' "-f $(COLLISION_DIR)/files.f" $(COLLISION_RUN) "+period_ns=$(CORE_PERIOD)" > $(COLLISION_DIR)/run.f
	@if ( $(call simulate,$(COLLISION_DIR)/run.f,vsu_tb,1,$(CHECK_LOGS)/collision.log) ) > /dev/null 2>&1; then \
	    echo "check-collision: FAIL the four-slot copy's run was not stopped"; exit 1; fi
	@grep -q '^BENCH PASS' $(CHECK_LOGS)/collision.log \
	    && { echo "check-collision: FAIL the four-slot copy printed BENCH PASS"; exit 1; } || true
	@grep -m 1 -oE 'u_(rf[0-3]|imem_lo|imem_hi)\.u_macro: write and read of address [0-9]+ at one edge at [0-9.]+ ns' \
	    $(CHECK_LOGS)/collision.log | sed 's/^/check-collision: four-slot copy: stopped at /' | grep . \
	    || { tail -5 $(CHECK_LOGS)/collision.log; echo "check-collision: FAIL the four-slot copy's run stopped without the models' message"; exit 1; }

.PHONY: check-collision

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

checks: check-reset check-scan check-clock-tree check-flat-timing check-utilization check-threads6 $(VARIANT_CHECKS)

.PHONY: checks check-reset check-scan check-scan-lane check-scan-top check-clock-tree check-flat-timing check-utilization check-threads6 \
        chain-slack

# ==============================================================================
# Clock tree, routing and hand-off
# ==============================================================================

# ------------------------------------------------------------------------------
# Corners and views of the later stages
# ------------------------------------------------------------------------------

KIT_FAST_LIBERTY := $(CELLS)/lib/sky130_fd_sc_hd__$(FAST_CORNER).lib

# The cold and hot corners take the slow and fast corners' extraction rules.
EXTRA_RC_CORNERS := $(if $(COLD_CORNER),$(COLD_CORNER) max $(HOT_CORNER) min)
RC_RULES         := $(PDK_ROOT)/$(PDK)/libs.tech/openlane/rules.openrcx.$(PDK)
KIT_GDS          := $(CELLS)/gds/sky130_fd_sc_hd.gds
SRAM_GDS         := $(foreach macro,$(SRAM_MACROS),$(SRAMS)/gds/$(macro).gds)
LAYER_MAP        := $(PDK_ROOT)/$(PDK)/libs.tech/klayout/tech/$(PDK).map
# met1 to met5 in the kit's GDS numbering
PIN_LAYERS       := 68 69 70 71 72
# Minimum hole area of met4 (rule m4.7), which the router does not check
MIN_HOLES        := 71:0.2
PYTHON_EXE       ?= python3

export KIT_FAST_LIBERTY RC_RULES SLOW_CORNER TYPICAL_CORNER FAST_CORNER

# The top's tree and repairs time the lanes by the routed lane's views, whose
# clock pin carries the lane's own insertion delay.
ROUTED_DIR       := $(LANE_DIR)/routed
ROUTED_LANE_LEF  := $(ROUTED_DIR)/$(LANE).lef
routed_lane_lib   = $(ROUTED_DIR)/$(LANE)_$(1).lib

$(LANE)_SLOW_LIBERTY  :=
$(LANE)_FAST_LIBERTY  :=
$(LANE)_LATE_LEF      :=
$(LANE)_INSERTION     :=
$(LANE)_PARTITION_LEF :=
$(LANE)_GDS           := $(KIT_GDS)

$(TOP)_SLOW_LIBERTY   := $(SRAM_LIBERTY) $(call routed_lane_lib,$(SLOW_CORNER))
$(TOP)_FAST_LIBERTY   := $(SRAM_LIBERTY) $(call routed_lane_lib,$(FAST_CORNER))
$(TOP)_LATE_LEF       := $(SRAM_LEF) $(ROUTED_LANE_LEF)
$(TOP)_INSERTION      := $(LANE_DIR)/reports/final_insertion.rpt
$(TOP)_PARTITION_LEF  := $(ROUTED_LANE_LEF)
$(TOP)_GDS            := $(LANE_DIR)/final.gds $(KIT_GDS) $(SRAM_GDS)

# Macro views of one corner at each level
$(LANE)_corner_liberty  =
$(TOP)_corner_liberty   = $(SRAM_LIBERTY) $(call routed_lane_lib,$(1))

# Set to 1 to route in detail despite global overflow, for a first layout
ALLOW_OVERFLOW ?= 0

LATE_SCRIPTS := flow/setup_corners.tcl flow/kit.tcl

# Settings of the stages from the clock tree on, the first file being the one
# that the stages read. TOP_LATE_SETTINGS="flow/vsu_trunk.cfg.tcl
# variants/base/vsu.cfg.tcl flow/vsu.cfg.tcl" builds the base variant's top
# with the planned clock trunk of the release 1.1 attempts instead of the
# released tree.
TOP_LATE_SETTINGS       ?= $($(TOP)_SETTINGS_FILES)
$(LANE)_LATE_SETTINGS   := $($(LANE)_SETTINGS_FILES)
$(TOP)_LATE_SETTINGS    := $(TOP_LATE_SETTINGS)

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The ECO stage judges the routed database on an extraction made apart from
# it. EXTRACTION=database extracts the saved database in the layout session.
# EXTRACTION=def writes it as DEF and extracts that in OpenROAD, as sign-off
# does, and the finish stage's parasitics are then made the same way.
# $(call extract_from_def,LEVEL,DEF,SPEF_DIR,CORNERS,LOG)
define extract_from_def
FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_DEF=$(2) FLOW_SPEF=$(3) FLOW_RC_CORNERS="$(strip $(4))" \
FLOW_MACRO_LEF="$($(1)_LATE_LEF)" \
$(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS) flow/extract_def.tcl \
    > $(BUILD)/$(1)/logs/$(5).log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/$(5).log; exit 1; }
endef

# $(call extract_database,LEVEL,STAGE,SPEF_DIR,CORNERS,LOG)
define extract_database
FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_IN=$(BUILD)/$(1)/$(2).odb FLOW_SPEF=$(3) \
FLOW_RC_CORNERS="$(4)" $(call layout,flow/extract.tcl,$(BUILD)/$(1)/logs/$(5).log)
endef

# $(call extract_def,LEVEL,STAGE,SPEF_DIR,CORNERS,LOG)
define extract_def
FLOW_THREADS=$(THREADS) FLOW_IN=$(BUILD)/$(1)/$(2).odb FLOW_DEF=$(BUILD)/$(1)/$(2).def \
$(call layout,flow/write_def.tcl,$(BUILD)/$(1)/logs/$(2)_def.log)
$(call extract_from_def,$(1),$(BUILD)/$(1)/$(2).def,$(3),$(4),$(5))
endef

EXTRACT_SCRIPTS := flow/extract.tcl flow/extract_def.tcl flow/write_def.tcl $(VARIANT_DIR)/variant.mk

# ------------------------------------------------------------------------------
# Stages 5 to 7 of one level
# ------------------------------------------------------------------------------

# $(call late_rules,LEVEL)
define late_rules

$(1)_LATE_ENV = FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_SDC=$$($(1)_SDC) \
	FLOW_SETTINGS=$$(firstword $$($(1)_LATE_SETTINGS)) FLOW_REPORTS=$$($(1)_DIR)/reports \
	FLOW_MACRO_LIBERTY="$$($(1)_SLOW_LIBERTY)" FLOW_MACRO_FAST_LIBERTY="$$($(1)_FAST_LIBERTY)" \
	FLOW_PARTITION_INSERTION="$$($(1)_INSERTION)" FLOW_PARTITION_LEF="$$($(1)_PARTITION_LEF)" \
	FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_SCENES="$$(call flow_scenes,$(1)_corner_liberty)" \
	FLOW_EXTRA_RC_CORNERS="$(EXTRA_RC_CORNERS)" \
	FLOW_SPEF=$$($(1)_DIR)/spef FLOW_ALLOW_OVERFLOW=$(ALLOW_OVERFLOW)

$(1)_SCENE_LIBERTY = $$(call scene_files,$(1)_corner_liberty)

$$($(1)_DIR)/hash/cts.sha: $$($(1)_DIR)/4_place.odb flow/cts.tcl flow/clock_trunk.tcl $$($(1)_LATE_SETTINGS) $$($(1)_SDC) $(SDC_FILES) \
        $(LATE_SCRIPTS) $(wildcard $(LAYOUT_HOOKS)/*.tcl) $$($(1)_SLOW_LIBERTY) $$($(1)_FAST_LIBERTY) $$($(1)_INSERTION) \
        $$($(1)_PARTITION_LEF) $$($(1)_SCENE_LIBERTY) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/5_cts.odb: $$($(1)_DIR)/hash/cts.sha
	$$($(1)_LATE_ENV) FLOW_IN=$$($(1)_DIR)/4_place.odb FLOW_OUT=$$@ \
	$$(call layout,flow/cts.tcl,$$($(1)_DIR)/logs/5_cts.log)

$$($(1)_DIR)/hash/route.sha: $$($(1)_DIR)/5_cts.odb flow/route.tcl $$($(1)_LATE_SETTINGS) $$($(1)_SDC) $(SDC_FILES) \
        $(LATE_SCRIPTS) $(wildcard $(LAYOUT_HOOKS)/*.tcl) $$($(1)_SLOW_LIBERTY) $$($(1)_FAST_LIBERTY) $$($(1)_SCENE_LIBERTY) FORCE
	$$(call content_hash,$(1) $(ALLOW_OVERFLOW))

$$($(1)_DIR)/6_route.odb: $$($(1)_DIR)/hash/route.sha
	$$($(1)_LATE_ENV) FLOW_IN=$$($(1)_DIR)/5_cts.odb FLOW_OUT=$$@ \
	$$(call layout,flow/route.tcl,$$($(1)_DIR)/logs/6_route.log)

# The ECO stage judges the routed database on its own extraction, made in a
# session that writes no database, and fixes what is left on it.
$$($(1)_DIR)/hash/eco.sha: $$($(1)_DIR)/6_route.odb flow/eco.tcl flow/pins.tcl $(EXTRACT_SCRIPTS) $$($(1)_LATE_SETTINGS) $$($(1)_SDC) \
        $(SDC_FILES) $(LATE_SCRIPTS) $(wildcard $(LAYOUT_HOOKS)/*.tcl) $$($(1)_SLOW_LIBERTY) $$($(1)_FAST_LIBERTY) \
        $$($(1)_SCENE_LIBERTY) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/6_eco.odb: $$($(1)_DIR)/hash/eco.sha
	$$(call extract_$(EXTRACTION),$(1),6_route,$$($(1)_DIR)/eco,slow max fast min,6_eco_extract)
	$$($(1)_LATE_ENV) FLOW_IN=$$($(1)_DIR)/6_route.odb FLOW_OUT=$$@ FLOW_ECO_SPEF=$$($(1)_DIR)/eco \
	$$(call layout,flow/eco.tcl,$$($(1)_DIR)/logs/6_eco.log)

$$($(1)_DIR)/hash/finish.sha: $$($(1)_DIR)/6_eco.odb flow/finish.tcl $(EXTRACT_SCRIPTS) $$($(1)_LATE_SETTINGS) $$($(1)_SDC) $(SDC_FILES) \
        $(LATE_SCRIPTS) $(wildcard $(LAYOUT_HOOKS)/*.tcl) $$($(1)_SLOW_LIBERTY) $$($(1)_FAST_LIBERTY) $$($(1)_INSERTION) \
        $$($(1)_SCENE_LIBERTY) FORCE
	$$(call content_hash,$(1))

# The final database and DEF, the routed netlist, the SPEF of each corner and
# the final timing reports
$$($(1)_DIR)/final.odb: $$($(1)_DIR)/hash/finish.sha
	$$($(1)_LATE_ENV) FLOW_IN=$$($(1)_DIR)/6_eco.odb FLOW_OUT=$$@ \
	$$(call layout,flow/finish.tcl,$$($(1)_DIR)/logs/7_finish.log)
	$$(if $$(filter def,$(EXTRACTION)),$$(call extract_from_def,$(1),$$($(1)_DIR)/final.def,$$($(1)_DIR)/spef,\
	    $(SLOW_CORNER) max $(TYPICAL_CORNER) nom $(FAST_CORNER) min $(EXTRA_RC_CORNERS),7_finish_extract))

$$($(1)_DIR)/final.def $$($(1)_DIR)/final.v: $$($(1)_DIR)/final.odb

# Rules that read the DEF name the database, which is written with it, as make
# does not look at the DEF's date again after it remakes the database.
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.odb scripts/stream_gds.py $$($(1)_GDS) $$($(1)_LATE_LEF)
	$(PYTHON_EXE) scripts/stream_gds.py --def $$($(1)_DIR)/final.def --map $(LAYER_MAP) \
	    --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $$($(1)_LATE_LEF) --gds $$($(1)_GDS) \
	    --pin-layers $(PIN_LAYERS) --min-holes $(MIN_HOLES) --out $$@ > $$($(1)_DIR)/logs/8_gds.log 2>&1 \
	    || { tail -20 $$($(1)_DIR)/logs/8_gds.log; exit 1; }

$$($(1)_DIR)/$(1)_clock.png: $$($(1)_DIR)/final.odb scripts/picture_clock.tcl
	PICTURE_DEF=$$($(1)_DIR)/final.def PICTURE_PNG=$$@ PICTURE_MACRO_LEF="$$($(1)_LATE_LEF)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit -no_init -no_splash scripts/picture_clock.tcl \
	    > $$($(1)_DIR)/logs/picture_clock.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/picture_clock.log; exit 1; }

$$($(1)_DIR)/$(1)_routed.png: $$($(1)_DIR)/final.odb scripts/picture_routed.tcl
	PICTURE_DEF=$$($(1)_DIR)/final.def PICTURE_PNG=$$@ PICTURE_MACRO_LEF="$$($(1)_LATE_LEF)" \
	QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -exit -no_init -no_splash scripts/picture_routed.tcl \
	    > $$($(1)_DIR)/logs/picture_routed.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/picture_routed.log; exit 1; }

endef

$(eval $(call late_rules,$(LANE)))
$(eval $(call late_rules,$(TOP)))

$(LANE_DIR)/reports/final_insertion.rpt: $(LANE_DIR)/final.odb

# ------------------------------------------------------------------------------
# Routed views
# ------------------------------------------------------------------------------

VIEW_CORNERS := $(ALL_CORNERS)
VIEW_MODES   := func shift

# One session for each corner, each with its own cells and extraction. The
# slow one also writes the LEF abstract and the netlist with supply pins. Each
# mode's SDC is then written flat.
# $(call view_rules,LEVEL)
define view_rules

$(1)_VIEWS := $$($(1)_DIR)/routed/$(1).lef $$($(1)_DIR)/routed/$(1)_power.v \
	$(foreach corner,$(VIEW_CORNERS),$$($(1)_DIR)/routed/$(1)_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$$($(1)_DIR)/routed/$(1)_$(mode).sdc)

$$($(1)_DIR)/hash/routed_views.sha: $$($(1)_DIR)/final.odb flow/views.tcl flow/sdc_view.tcl flow/kit.tcl \
        $$($(1)_SETTINGS_FILES) $$($(1)_SDC) $(SDC_FILES) \
        $(foreach corner,$(VIEW_CORNERS),$$(call $(1)_corner_liberty,$(corner))) FORCE
	$$(call content_hash,$(1))

$$($(1)_VIEWS) &: $$($(1)_DIR)/hash/routed_views.sha
	@mkdir -p $$($(1)_DIR)/routed
	$(foreach corner,$(VIEW_CORNERS),\
	    $$($(1)_FLOW_ENV) FLOW_IN=$$($(1)_DIR)/final.odb FLOW_ABSTRACT=$$($(1)_DIR)/routed \
	    FLOW_SPEF=$$($(1)_DIR)/spef KIT_LIBERTY=$(CELLS)/lib/sky130_fd_sc_hd__$(corner).lib \
	    FLOW_MACRO_LIBERTY="$$(call $(1)_corner_liberty,$(corner))" FLOW_CORNER=$(corner) \
	    $$(call layout,flow/views.tcl,$$($(1)_DIR)/logs/8_views_$(corner).log) &&) true
	$(foreach mode,$(VIEW_MODES),\
	    $$($(1)_FLOW_ENV) FLOW_IN=$$($(1)_DIR)/final.odb FLOW_SPEF=$$($(1)_DIR)/spef \
	    FLOW_MACRO_LIBERTY="$$(call $(1)_corner_liberty,$(SLOW_CORNER))" \
	    FLOW_MODE_SDC=constraints/$(1)_$(mode).sdc FLOW_MODE_OUT=$$($(1)_DIR)/routed/$(1)_$(mode).sdc \
	    $$(call layout,flow/sdc_view.tcl,$$($(1)_DIR)/logs/8_sdc_$(mode).log) &&) true

endef

$(eval $(call view_rules,$(LANE)))
$(eval $(call view_rules,$(TOP)))

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each level's views are copies that need no other file of the build, and the
# reports beside them are made from those copies where they can be.
VIEWS_DIR    := $(BUILD)/views
VIEW_REPORTS := $(VIEWS_DIR)/reports
VIEW_LOGS    := $(VIEW_REPORTS)/logs

# $(call hand_off_rules,LEVEL)
define hand_off_rules

$(1)_HAND_OFF := $(VIEWS_DIR)/$(1)/$(1).gds $(VIEWS_DIR)/$(1)/$(1).v \
	$$(patsubst $$($(1)_DIR)/routed/%,$(VIEWS_DIR)/$(1)/%,$$($(1)_VIEWS)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef)

$(VIEWS_DIR)/$(1)/$(1).gds: $$($(1)_DIR)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# The netlist and parasitics come with the database, which the rules name
$(VIEWS_DIR)/$(1)/$(1).v: $$($(1)_DIR)/final.odb
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/final.v $$@

$$(filter %.spef,$$($(1)_HAND_OFF)): $(VIEWS_DIR)/$(1)/%.spef: $$($(1)_DIR)/final.odb
	@mkdir -p $$(@D)
	cp $$($(1)_DIR)/spef/$$*.spef $$@

$$(filter-out %.gds %/$(1).v %.spef,$$($(1)_HAND_OFF)): $(VIEWS_DIR)/$(1)/%: $$($(1)_DIR)/routed/%
	@mkdir -p $$(@D)
	cp $$< $$@

endef

$(eval $(call hand_off_rules,$(LANE)))
$(eval $(call hand_off_rules,$(TOP)))

# Timer sessions
TIMING_PATHS ?= 5

# $(call report_session,SCRIPT,LOG)
define report_session
$(STA_EXE) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
    || { grep -m 5 -E '(FAIL|Error|ERROR)' $(2); echo "views: FAIL see $(2)"; exit 1; }
endef

# Timing of each level from its own views, the lane's views standing in for
# the lanes at the top
$(LANE)_view_liberty = $(CELLS)/lib/sky130_fd_sc_hd__$(1).lib
$(TOP)_view_liberty  = $(CELLS)/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBERTY) $(VIEWS_DIR)/$(LANE)/$(LANE)_$(1).lib

# $(call level_timing_rule,LEVEL,CORNER,MODE)
define level_timing_rule

$(VIEW_REPORTS)/timing_$(1)_$(2)_$(3).rpt: $(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1)_$(2).spef \
        $(VIEWS_DIR)/$(1)/$(1)_$(3).sdc $(call $(1)_view_liberty,$(2)) scripts/report_timing.tcl
	@mkdir -p $(VIEW_LOGS)
	REPORT_SCOPE=$(1) REPORT_CORNER=$(2) REPORT_MODE=$(3) REPORT_PATHS=$(TIMING_PATHS) \
	REPORT_LIBERTY="$(call $(1)_view_liberty,$(2))" REPORT_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
	REPORT_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(2).spef REPORT_SDC=$(VIEWS_DIR)/$(1)/$(1)_$(3).sdc REPORT_TIMING=$$@ \
	$$(call report_session,scripts/report_timing.tcl,$(VIEW_LOGS)/timing_$(1)_$(2)_$(3).log)

endef

# Flat timing and clock trees of the top with the lanes' netlists, under the
# project's own constraints as the flat checks read them
# $(call flat_report_rule,CORNER,MODE)
define flat_report_rule

$(VIEW_REPORTS)/timing_flat_$(1)_$(2).rpt $(VIEW_REPORTS)/clock_$(1)_$(2).rpt &: \
        $(VIEWS_DIR)/$(TOP)/$(TOP).v $(VIEWS_DIR)/$(LANE)/$(LANE).v $(VIEWS_DIR)/$(TOP)/$(TOP)_$(1).spef \
        $(VIEWS_DIR)/$(LANE)/$(LANE)_$(1).spef $(SDC_FILES) $(SRAM_LIBERTY) scripts/report_timing.tcl \
        scripts/report_clock.tcl scripts/flat_design.tcl
	@mkdir -p $(VIEW_LOGS)
	REPORT_SCOPE=flat REPORT_CORNER=$(1) REPORT_MODE=$(2) REPORT_PATHS=$(TIMING_PATHS) \
	FLAT_LIBERTY="$(CELLS)/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBERTY)" FLAT_SDC=constraints/$(TOP)_$(2).sdc \
	FLAT_TOP_NETLIST=$(VIEWS_DIR)/$(TOP)/$(TOP).v FLAT_LANE_NETLIST=$(VIEWS_DIR)/$(LANE)/$(LANE).v \
	FLAT_TOP_SPEF=$(VIEWS_DIR)/$(TOP)/$(TOP)_$(1).spef FLAT_LANE_SPEF=$(VIEWS_DIR)/$(LANE)/$(LANE)_$(1).spef \
	REPORT_TIMING=$(VIEW_REPORTS)/timing_flat_$(1)_$(2).rpt REPORT_CLOCK=$(VIEW_REPORTS)/clock_$(1)_$(2).rpt \
	$$(call report_session,scripts/report_timing.tcl,$(VIEW_LOGS)/flat_$(1)_$(2).log)

endef

$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
    $(eval $(call level_timing_rule,$(LANE),$(corner),$(mode)))\
    $(eval $(call level_timing_rule,$(TOP),$(corner),$(mode)))\
    $(eval $(call flat_report_rule,$(corner),$(mode)))))

# Static drop at the typical corner. Each memory draws its stated power
# (master and mW) in place of its Liberty's, and each lane at the top draws
# the lane's own analysed total. A variant without the 1 kbyte part sets its
# own list.
IR_CORNER    := $(TYPICAL_CORNER)
IR_VOLTAGE   := 1.80
MEMORY_POWER ?= sky130_sram_2kbyte_1rw1r_32x512_8 6.0 sky130_sram_1kbyte_1rw1r_32x256_8 3.0

# The lane is fed along its met4 strap pins, the top only at the west and east
# ends of its met5 straps.
$(LANE)_IR_SOURCES := pins
$(LANE)_IR_POWER   :=
$(LANE)_IR_BLOCKS  :=
$(TOP)_IR_SOURCES  := ends
$(TOP)_IR_POWER    := $(MEMORY_POWER)
$(TOP)_IR_BLOCKS   := $(VIEW_REPORTS)/ir_$(LANE).rpt

# $(call ir_rule,LEVEL)
define ir_rule

$(VIEW_REPORTS)/ir_$(1).rpt: $$($(1)_DIR)/final.odb flow/ir_drop.tcl $$($(1)_SDC) $(SDC_FILES) \
        $(call $(1)_corner_liberty,$(IR_CORNER)) $$($(1)_IR_BLOCKS) $$($(1)_LIMITS)
	@mkdir -p $(VIEW_LOGS)
	FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_IN=$$($(1)_DIR)/final.odb FLOW_SDC=$$($(1)_SDC) \
	KIT_LIBERTY=$(CELLS)/lib/sky130_fd_sc_hd__$(IR_CORNER).lib \
	FLOW_MACRO_LIBERTY="$(call $(1)_corner_liberty,$(IR_CORNER))" \
	IR_SPEF=$$($(1)_DIR)/spef/$(1)_$(IR_CORNER).spef IR_CORNER=$(IR_CORNER) IR_VOLTAGE=$(IR_VOLTAGE) \
	IR_SOURCES=$$($(1)_IR_SOURCES) IR_MACRO_POWER="$$($(1)_IR_POWER)" IR_BLOCK_REPORTS="$$($(1)_IR_BLOCKS)" \
	IR_LIMITS=$$($(1)_LIMITS) IR_REPORT=$$@ IR_WORK=$(VIEW_LOGS) \
	$$(call layout,flow/ir_drop.tcl,$(VIEW_LOGS)/ir_$(1).log)

endef

$(eval $(call ir_rule,$(LANE)))
$(eval $(call ir_rule,$(TOP)))

VIEW_REPORT_FILES := $(VIEW_REPORTS)/ir_$(LANE).rpt $(VIEW_REPORTS)/ir_$(TOP).rpt \
    $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
        $(foreach scope,$(LANE) $(TOP) flat,$(VIEW_REPORTS)/timing_$(scope)_$(corner)_$(mode).rpt) \
        $(VIEW_REPORTS)/clock_$(corner)_$(mode).rpt))

# Every view and report with its sections, and the summary of all reports.
# check-hand-off runs the same check alone, on VIEWS_DIR as it stands.
define check_hand_off
HAND_OFF_DIR=$(VIEWS_DIR) HAND_OFF_LEVELS="$(LANE) $(TOP)" HAND_OFF_CORNERS="$(VIEW_CORNERS)" \
HAND_OFF_MODES="$(VIEW_MODES)" tclsh scripts/check_hand_off.tcl
endef

# Files that no rule writes any more are taken out of the level folders.
views: $($(LANE)_HAND_OFF) $($(TOP)_HAND_OFF) $(VIEW_REPORT_FILES)
	@for file in $(VIEWS_DIR)/$(LANE)/* $(VIEWS_DIR)/$(TOP)/*; do \
	    case " $($(LANE)_HAND_OFF) $($(TOP)_HAND_OFF) " in *" $$file "*) ;; \
	        *) rm -rf $$file; echo "views: removed $$file";; esac; \
	done
	$(call check_hand_off)

check-hand-off:
	$(call check_hand_off)

.PHONY: check-hand-off

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

lane-cts:        $(LANE_DIR)/5_cts.odb
lane-route:      $(LANE_DIR)/6_route.odb
lane-eco:        $(LANE_DIR)/6_eco.odb
lane-finish:     $(LANE_DIR)/final.odb
lane-gds:        $(LANE_DIR)/final.gds
lane-views:      $($(LANE)_VIEWS)
top-views:       $($(TOP)_VIEWS)

top-cts:         $(TOP_DIR)/5_cts.odb
top-route:       $(TOP_DIR)/6_route.odb
top-eco:         $(TOP_DIR)/6_eco.odb
top-finish:      $(TOP_DIR)/final.odb
top-gds:         $(TOP_DIR)/final.gds

gds:             lane-gds top-gds
routed-picture:  $(LANE_DIR)/$(LANE)_routed.png $(TOP_DIR)/$(TOP)_routed.png
clock-picture:   $(TOP_DIR)/$(TOP)_clock.png

.PHONY: lane-cts lane-route lane-eco top-eco lane-finish lane-gds lane-views top-cts top-route top-finish top-gds top-views \
        gds views routed-picture clock-picture

# Change request 1 on release 2.0
include eco/cr1/change.mk

# The speed bin's pins, checks and targets
include variants/bin91/bin.mk

# The power recovery's function checks and targets
include variants/lp91/lp91.mk

# The 512-instruction derivative's function checks, store mutants, lane record
# and targets
include variants/im512/im512.mk
include variants/im512/release.mk

# The -40 to 100 °C grade's measurement of release 3.1, checks and targets
include variants/wide83/grade.mk
include variants/wide83/release.mk

# Flat timing of the releases of record across temperature
include variants/range.mk

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Both levels from the committed files to GDS and views, then the sign-off
# command on the lane and on the top, one run at a time, and the project's
# own checks, and the same for change request 1 on the compact variant.
# Every step runs, and the target fails if any of them failed.
# SIGNOFF_OPTIONS passes options to both runs, such as --record to renew the
# recorded figures from this run.
SIGNOFF_OPTIONS ?=

signoff: gds views $(CR1_BUILT) $(SIGNOFF_PREREQS) $(DESIGN_FILES)
	@status=0; \
	signoff run $(vsu_lane_SIGNOFF) $(SIGNOFF_OPTIONS) || status=1; \
	signoff run $(vsu_SIGNOFF) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory -k checks $(SIGNOFF_CHECKS) || status=1; \
	$(CR1_SIGNOFF) \
	exit $$status

.PHONY: signoff
