# ==============================================================================
# Makefile: synthesis, floorplan, power grid, scan and placement
# ==============================================================================

include tools/tools.mk

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := all

THREADS      ?= 4
BUILD        ?= build

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
PDK          ?= sky130A
KIT          := $(PDK_ROOT)/$(PDK)/libs.ref
CELLS        := $(KIT)/sky130_fd_sc_hd
SRAMS        := $(KIT)/sky130_sram_macros

KIT_TECH_LEF := $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
KIT_CELL_LEF := $(CELLS)/lef/sky130_fd_sc_hd.lef
SLOW_CORNER  := ss_100C_1v60
FAST_CORNER  := ff_n40C_1v95
KIT_LIBERTY  := $(CELLS)/lib/sky130_fd_sc_hd__$(SLOW_CORNER).lib

SRAM_MACROS  := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# Probes, low-power cells and the enable flops stay out, so that every register
# has a plain scan twin.
DONT_USE     := *probe* *lpflow* *sdf* *sedf* *edf*

# Run-time copies of the memory views. The Liberty's 0.04 ns slew limit on the
# address and mask pins, which no cell meets at the slow corner, becomes
# 0.10 ns, which a dedicated driver beside the pin meets. The LEF gets a gate
# area on every input, so that antenna repair protects the nets into the macro.
KIT_COPY     := $(BUILD)/kit
SRAM_LIBERTY := $(foreach macro,$(SRAM_MACROS),$(KIT_COPY)/$(macro)_TT_1p8V_25C.lib)
SRAM_LEF     := $(foreach macro,$(SRAM_MACROS),$(KIT_COPY)/$(macro).lef)

$(KIT_COPY)/%.lib: $(SRAMS)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_transition *: *0\.04 *;/max_transition : 0.10 ;/' $< > $@

$(KIT_COPY)/%.lef: $(SRAMS)/lef/%.lef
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
SDC_FILES    := $(wildcard constraints/*.sdc)

# The SDC's port budgets come from the sign-off installation's helper.
SDC_HELPER_DIR ?= /opt/signoff

LANE_RTL     := $(sort $(wildcard rtl/vsu_lane*.v)) rtl/vsu_clock_gate.v
TOP_RTL      := $(sort $(wildcard rtl/*.v))

# The lane is hardened once, so the top sees it as its abstract and the timing
# view of the placed lane.
LANE_LEF     := $(LANE_DIR)/abstract/$(LANE).lef
LANE_LIBERTY := $(LANE_DIR)/abstract/$(LANE)_$(SLOW_CORNER).lib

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

# The lane's chain length comes with its placement
$(LANE_DIR)/reports/scan_chains.rpt: $(LANE_DIR)/4_place.odb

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

FLOW_SCRIPTS := flow/setup.tcl flow/kit.tcl

# $(call level_rules,LEVEL)
define level_rules

$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/hash/synth.sha: $$($(1)_RTL) $$($(1)_SDC) $(SDC_FILES) tools/synth.tcl $(KIT_LIBERTY) \
        $$($(1)_MACRO_LIBERTY) $$($(1)_MACRO_LEF) FORCE
	$$(call content_hash,$(1) $$($(1)_BLACKBOXES) $(DONT_USE))

$$($(1)_DIR)/synth/netlist.v: $$($(1)_DIR)/hash/synth.sha
	@mkdir -p $$(@D)/stages $$($(1)_DIR)/reports $$($(1)_DIR)/logs
	SYNTH_TOP=$(1) SYNTH_NETLIST=$$@ SYNTH_STAGES=$$(@D)/stages \
	SYNTH_REPORTS=$$($(1)_DIR)/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(KIT_LIBERTY) $$($(1)_MACRO_LIBERTY)" \
	SYNTH_LEF="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $$($(1)_MACRO_LEF)" \
	SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	SYNTH_SOURCES="$$($(1)_RTL)" \
	$$(call synthesize,$$($(1)_DIR)/logs/synth.log)

$(1)_FLOW_ENV = FLOW_LEVEL=$(1) FLOW_THREADS=$(THREADS) FLOW_SDC=$$($(1)_SDC) \
	FLOW_SETTINGS=flow/$(1).cfg.tcl FLOW_REPORTS=$$($(1)_DIR)/reports \
	FLOW_NETLIST=$$($(1)_DIR)/synth/netlist.v \
	FLOW_MACRO_LEF="$$($(1)_MACRO_LEF)" FLOW_MACRO_LIBERTY="$$($(1)_MACRO_LIBERTY)" \
	FLOW_PARTITION_SCAN=$$($(1)_PARTITION_SCAN)

$$($(1)_DIR)/hash/floorplan.sha: $$($(1)_DIR)/synth/netlist.v $$($(1)_SDC) $(SDC_FILES) flow/floorplan.tcl \
        flow/$(1).cfg.tcl $(FLOW_SCRIPTS) $$($(1)_MACRO_LEF) $$($(1)_MACRO_LIBERTY) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/1_floorplan.odb: $$($(1)_DIR)/hash/floorplan.sha
	$$($(1)_FLOW_ENV) FLOW_IN= FLOW_OUT=$$@ \
	$$(call layout,flow/floorplan.tcl,$$($(1)_DIR)/logs/1_floorplan.log)

$$($(1)_DIR)/hash/pdn.sha: $$($(1)_DIR)/1_floorplan.odb flow/pdn.tcl flow/$(1).cfg.tcl \
        $(FLOW_SCRIPTS) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/2_pdn.odb: $$($(1)_DIR)/hash/pdn.sha
	$$($(1)_FLOW_ENV) FLOW_IN=$$($(1)_DIR)/1_floorplan.odb FLOW_OUT=$$@ \
	$$(call layout,flow/pdn.tcl,$$($(1)_DIR)/logs/2_pdn.log)

$$($(1)_DIR)/hash/scan.sha: $$($(1)_DIR)/2_pdn.odb flow/scan_swap.tcl flow/$(1).cfg.tcl \
        $(FLOW_SCRIPTS) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/3_scan.odb: $$($(1)_DIR)/hash/scan.sha
	$$($(1)_FLOW_ENV) FLOW_IN=$$($(1)_DIR)/2_pdn.odb FLOW_OUT=$$@ \
	$$(call layout,flow/scan_swap.tcl,$$($(1)_DIR)/logs/3_scan.log)

$$($(1)_DIR)/hash/place.sha: $$($(1)_DIR)/3_scan.odb flow/place.tcl flow/$(1).cfg.tcl \
        $(FLOW_SCRIPTS) $$($(1)_PARTITION_SCAN) FORCE
	$$(call content_hash,$(1))

$$($(1)_DIR)/4_place.odb: $$($(1)_DIR)/hash/place.sha
	$$($(1)_FLOW_ENV) FLOW_IN=$$($(1)_DIR)/3_scan.odb FLOW_OUT=$$@ \
	$$(call layout,flow/place.tcl,$$($(1)_DIR)/logs/4_place.log)

endef

$(eval $(call level_rules,$(LANE)))
$(eval $(call level_rules,$(TOP)))

# ------------------------------------------------------------------------------
# Lane abstract
# ------------------------------------------------------------------------------

# Each corner's timing view is written in a session of its own, without the
# SDC's driving cells, which the top times itself.
$(LANE_DIR)/hash/abstract.sha: $(LANE_DIR)/4_place.odb flow/abstract.tcl $(LANE_SDC) $(SDC_FILES) \
        $(FLOW_SCRIPTS) FORCE
	$(call content_hash,$(LANE))

$(LANE_LEF) $(LANE_LIBERTY) &: $(LANE_DIR)/hash/abstract.sha
	@mkdir -p $(LANE_DIR)/abstract
	$(vsu_lane_FLOW_ENV) FLOW_IN=$(LANE_DIR)/4_place.odb FLOW_ABSTRACT=$(LANE_DIR)/abstract \
	FLOW_CORNER=$(SLOW_CORNER) \
	$(call layout,flow/abstract.tcl,$(LANE_DIR)/logs/5_abstract_$(SLOW_CORNER).log)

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
CHECK_LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/4_place.def CHECK_SETTINGS=flow/$(1).cfg.tcl \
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

# The lane through placement, its equivalence with the RTL, and the check of
# its floorplan and scan chain
ci: lane-place lane-equivalence lane-check

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

lane-synth:      $(LANE_DIR)/synth/netlist.v
lane-floorplan:  $(LANE_DIR)/1_floorplan.odb
lane-pdn:        $(LANE_DIR)/2_pdn.odb
lane-scan:       $(LANE_DIR)/3_scan.odb
lane-place:      $(LANE_DIR)/4_place.odb
lane-abstract:   $(LANE_LEF) $(LANE_LIBERTY)
lane-equivalence: $(LANE_DIR)/equivalence/passed

top-synth:       $(TOP_DIR)/synth/netlist.v
top-floorplan:   $(TOP_DIR)/1_floorplan.odb
top-pdn:         $(TOP_DIR)/2_pdn.odb
top-scan:        $(TOP_DIR)/3_scan.odb
top-place:       $(TOP_DIR)/4_place.odb

all: lane-place top-place picture

.PHONY: all ci picture lane-check top-check lane-synth lane-floorplan lane-pdn lane-scan lane-place lane-abstract lane-equivalence \
        top-synth top-floorplan top-pdn top-scan top-place
