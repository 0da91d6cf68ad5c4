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

# Synthesis of the patched top, the netlist that the change is proved
# against. It runs as the released top's did, on the patched sources.
CR1_RTL := $(patsubst rtl/%,$(CR1_TREE)/rtl/%,$(TOP_RTL))

$(CR1_BUILD)/synth/netlist.v: $(CR1_TREE)/patched $(TOP_SDC) $(SDC_FILES) tools/synth.tcl $(KIT_LIBERTY) \
        $($(TOP)_MACRO_LIBERTY) $($(TOP)_MACRO_LEF)
	$(call cr1_variant_check)
	@mkdir -p $(@D)/stages $(CR1_BUILD)/synth/reports $(CR1_BUILD)/synth/logs
	SYNTH_TOP=$(TOP) SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
	SYNTH_REPORTS=$(CR1_BUILD)/synth/reports SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(KIT_LIBERTY) $($(TOP)_MACRO_LIBERTY)" \
	SYNTH_LEF="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $($(TOP)_MACRO_LEF)" \
	SYNTH_BLACKBOXES="$($(TOP)_BLACKBOXES)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR="$(SDC_LIBRARY_DIR) $(VARIANT_DIR)" \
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
