# ==============================================================================
# im512.mk: store mutants of the im512 variant
# ==============================================================================

# ------------------------------------------------------------------------------
# Store mutants
# ------------------------------------------------------------------------------

# Mutants of the lines that the 512-instruction store changes, each of which
# must fail a short run of im512's testbench on im512's RTL, whatever the
# variant of the make call. With no mutant the runs pass, and the store run
# must report every instruction reached by fetch and every instruction word
# over AHB. A mutant that does not elaborate fails the target, as it would
# show nothing about the bench.
# The im512b variant reads the same patched copy in its own build folder.
STORE_VARIANT     := $(if $(filter im512b,$(VARIANT)),im512b,im512)
IM512_TREE        := $(BUILD_ROOT)/$(STORE_VARIANT)/tree
IM512_MODELS      := $(foreach macro,$(SRAM_MACROS),$(IM512_TREE)/tb/models/$(macro).v)
IM512_RTL         := $(patsubst rtl/%,$(IM512_TREE)/rtl/%,$(TREE_RTL))
IM512_PERIOD      := $(shell sed -n 's/^set core_period  *\([0-9.]*\) *$$/\1/p' variants/im512/clock_period.sdc)
IM512_MUTANTS     ?= $(BUILD_ROOT)/$(STORE_VARIANT)/checks/store_mutants
IM512_MUTANT_RUNS := store:1 ahb:4

# $(call im512_files,FILELIST,SOURCES)
define im512_files
printf '%s\n' $(SIM_DEFINES) +incdir+$(IM512_TREE)/tb $(KIT_VERILOG) $(IM512_MODELS) $(2) \
    $(IM512_TREE)/tb/vsu_tb.sv > $(1)
endef

# A run passes with BENCH PASS, no failed clock pin and the simulator's exit 0.
# $(call im512_run,DIR,NAME,PLUSARGS)
define im512_run
printf '%s\n' "-f $(1)/files.f" $(3) +period_ns=$(IM512_PERIOD) > $(1)/$(2).f; \
( $(call simulate,$(1)/$(2).f,vsu_tb,1,$(1)/$(2).log) ) > /dev/null 2>&1 \
    && grep -q '^BENCH PASS' $(1)/$(2).log && ! grep -q 'PORT CLOCK FAIL' $(1)/$(2).log
endef

# $(call im512_runs,DIR): the runs in order, up to the first that fails
define im512_runs
for run in $(IM512_MUTANT_RUNS); do \
    $(call im512_run,$(1),$${run%%:*},+test=$${run%%:*} +seed=$${run##*:}) || exit 1; \
done
endef

# First line of a failed run, whether the clock pin check or the bench wrote it
im512_failure = grep -m 1 -oE '(PORT CLOCK|BENCH) FAIL.*|[Ee]rror.*' $(1)

# The patched file of a mutant, from the start of its name
im512_file = case "$(1)" in \
    thread_*)    file=vsu_sequencer_thread.v;; \
    sequencer_*) file=vsu_sequencer.v;; \
    core_*)      file=vsu_ahb_core.v;; \
    slave_*)     file=vsu_ahb_slave.v;; \
    imem_*)      file=vsu_imem_sram.v;; \
    top_*)       file=vsu.v;; \
    *) echo "im512-mutants: FAIL $(1) names no file"; exit 1;; \
esac

im512-mutants: variants/im512/mutants.txt
	$(MAKE) --no-print-directory VARIANT=$(STORE_VARIANT) tree
	@[ -f variants/im512/rtl.patch ] || { echo "im512-mutants: FAIL no variants/im512/rtl.patch"; exit 1; }
	@rm -rf $(IM512_MUTANTS) && mkdir -p $(IM512_MUTANTS)/none
	@$(call im512_files,$(IM512_MUTANTS)/none/files.f,$(IM512_RTL))
	@( $(call im512_runs,$(IM512_MUTANTS)/none) ) \
	    || { echo "im512-mutants: FAIL a run fails with no mutant, see $(IM512_MUTANTS)/none"; exit 1; }
	@grep -q '^store: 512 of 512 instructions reached by fetch, 1024 of 1024 instruction words' \
	    $(IM512_MUTANTS)/none/store.log \
	    || { echo "im512-mutants: FAIL the store run does not reach the whole store"; exit 1; }
	@echo "im512-mutants: the runs pass with no mutant: $$(grep '^store:' $(IM512_MUTANTS)/none/store.log)"
	@start=$$(date +%s); count=0; survivors=0; \
	while IFS=$$'\t' read -r name expression; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    $(call im512_file,$$name); \
	    count=$$((count + 1)); dir=$(IM512_MUTANTS)/$$name; mkdir -p $$dir; \
	    sed -e "$$expression" $(IM512_TREE)/rtl/$$file > $$dir/$$file || exit 1; \
	    $(call im512_files,$$dir/files.f,$$(printf '%s\n' $(IM512_RTL) | grep -vx ".*/$$file") $$dir/$$file); \
	    if cmp -s $$dir/$$file $(IM512_TREE)/rtl/$$file; then \
	        echo "im512-mutants: FAIL $$name changes nothing"; survivors=$$((survivors + 1)); \
	    elif ( $(call im512_runs,$$dir) ); then \
	        echo "im512-mutants: FAIL $$name survives"; survivors=$$((survivors + 1)); \
	    elif ! grep -q '^run ' $$(ls -t $$dir/*.log | head -1); then \
	        echo "im512-mutants: FAIL $$name does not elaborate: $$($(call im512_failure,$$dir/*.log))"; \
	        survivors=$$((survivors + 1)); \
	    else \
	        caught=$$(ls -t $$dir/*.log | head -1); \
	        echo "im512-mutants: $$name caught by $$(basename $$caught .log): $$($(call im512_failure,$$caught))"; \
	    fi; \
	done < variants/im512/mutants.txt; \
	[ $$count -gt 0 ] || { echo "im512-mutants: FAIL no mutant in variants/im512/mutants.txt"; exit 1; }; \
	echo "im512-mutants: $$((count - survivors)) of $$count caught in $$(( $$(date +%s) - start )) s"; \
	[ $$survivors -eq 0 ]

.PHONY: im512-mutants
