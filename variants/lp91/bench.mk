# ==============================================================================
# bench.mk: memory port checks of the lp91 variant
# ==============================================================================

# ------------------------------------------------------------------------------
# Checking memory models
# ------------------------------------------------------------------------------

# lp91's testbench patch makes each memory model check that its clock pins
# rise in exactly the cycles that select their port, and count those cycles.
# The targets here take these models from lp91's tree whatever the variant,
# with the variant's own RTL and testbench.
LP91_TREE   := $(BUILD_ROOT)/lp91/tree
LP91_MODELS := $(foreach macro,$(SRAM_MACROS),$(LP91_TREE)/tb/models/$(macro).v)
LP91_RTL    := $(patsubst rtl/%,$(LP91_TREE)/rtl/%,$(TREE_RTL))

# $(call port_files,FILELIST,SOURCES,TB_DIR)
define port_files
printf '%s\n' $(SIM_DEFINES) +incdir+$(3) $(KIT_VERILOG) $(LP91_MODELS) $(2) $(3)/vsu_tb.sv > $(1)
endef

# A run passes with BENCH PASS, no failed clock pin and the simulator's exit 0.
# $(call port_run,DIR,NAME,PLUSARGS)
define port_run
printf '%s\n' "-f $(1)/files.f" $(3) +period_ns=$(CORE_PERIOD) > $(1)/$(2).f; \
( $(call simulate,$(1)/$(2).f,vsu_tb,1,$(1)/$(2).log) ) > /dev/null 2>&1 \
    && grep -q '^BENCH PASS' $(1)/$(2).log && ! grep -q 'PORT CLOCK FAIL' $(1)/$(2).log
endef

# First line of a failed run, whether the clock pin check or the bench wrote it
port_failure = grep -m 1 -oE '(PORT CLOCK|BENCH) FAIL.*|[Ee]rror.*' $(1)

# ------------------------------------------------------------------------------
# Port shares
# ------------------------------------------------------------------------------

# Selected cycles of the twelve memory ports in the workload, over the whole
# run and over the steady window that the bench prints, for the power record.
# A first run finds the window and a second counts in it. The whole run
# starts at each memory's first clock edge. Release 3.0's RTL (bin91) clocks
# every pin in every cycle, so it is counted with the clock pin check off,
# which is the only use of +clock_pin_check=0.
PORT_SHARES_DIR         ?= $(CHECK_DIR)/port_shares
PORT_SHARES_CHECK_bin91 := +clock_pin_check=0
PORT_SHARES_CHECK_lp91  :=
PORT_SHARES_RUN          = +test=workload +seed=1 $(PORT_SHARES_CHECK_$(VARIANT))
PORT_NAMES              := rf0 rf1 rf2 rf3 imem_lo imem_hi

# Table of the counts, in the order of PORT_NAMES, port 0 before port 1. The
# models' window must hold as many cycles as the bench's.
# $(call port_table,TITLE,LOG)
define port_table
awk -v names="$(PORT_NAMES)" -v title="$(1)" ' \
    /^FIGURE steady_start_ns / { start = $$3 } \
    /^FIGURE steady_end_ns / { end = $$3 } \
    /^steady window:/ { vertices = $$3; steady = $$8 } \
    /^PORT COUNT / && match($$3, /\.u_(rf[0-3]|imem_lo|imem_hi)\./) { \
        key = substr($$3, RSTART + 3, RLENGTH - 4) " port " substr($$5, 1, 1); \
        run[key] = $$7; run_cycles[key] = $$9; window[key] = $$12; window_cycles[key] = $$14 } \
    END { \
        if (vertices == 0) { print "port-shares: FAIL no steady window in the log"; exit 1 } \
        printf "%s, steady window %s to %s ns, %d vertices of %.1f cycles\n\n", \
            title, start, end, vertices, steady / vertices; \
        printf "%-15s %19s %8s %19s %8s %14s\n", "Port", "Run", "Share", "Window", "Share", "Per vertex"; \
        count = split(names, name, " "); \
        for (i = 1; i <= count; i++) for (port = 0; port < 2; port++) { \
            key = name[i] " port " port; \
            if (!(key in run)) { print "port-shares: FAIL no count of " key; exit 1 } \
            if (window_cycles[key] != steady) { \
                print "port-shares: FAIL " key " has " window_cycles[key] " window cycles, the bench " steady; exit 1 } \
            printf "%-15s %8d of %7d %6.1f %% %8d of %7d %6.1f %% %6.1f of %.1f\n", key, \
                run[key], run_cycles[key], 100 * run[key] / run_cycles[key], \
                window[key], steady, 100 * window[key] / steady, window[key] / vertices, steady / vertices } \
    }' $(2)
endef

port-shares: $(TOP_RTL) $(TB_DIR)/vsu_tb.sv
	$(if $(filter bin91 lp91,$(VARIANT)),,$(error port-shares counts bin91 or lp91, not $(VARIANT)))
	$(MAKE) --no-print-directory VARIANT=lp91 tree
	@rm -rf $(PORT_SHARES_DIR) && mkdir -p $(PORT_SHARES_DIR)
	@$(call port_files,$(PORT_SHARES_DIR)/files.f,$(TOP_RTL),$(TB_DIR))
	@$(call port_run,$(PORT_SHARES_DIR),window,$(PORT_SHARES_RUN)) \
	    || { $(call port_failure,$(PORT_SHARES_DIR)/window.log); echo "port-shares: FAIL the workload run"; exit 1; }
	@start=$$(sed -n 's/^FIGURE steady_start_ns //p' $(PORT_SHARES_DIR)/window.log); \
	end=$$(sed -n 's/^FIGURE steady_end_ns //p' $(PORT_SHARES_DIR)/window.log); \
	[ -n "$$start" ] && [ -n "$$end" ] || { echo "port-shares: FAIL the workload printed no steady window"; exit 1; }; \
	echo "+port_counts +count_from_ns=$$start +count_to_ns=$$end" > $(PORT_SHARES_DIR)/window.txt
	@$(call port_run,$(PORT_SHARES_DIR),counts,$(PORT_SHARES_RUN) $$(cat $(PORT_SHARES_DIR)/window.txt)) \
	    || { $(call port_failure,$(PORT_SHARES_DIR)/counts.log); echo "port-shares: FAIL the counting run"; exit 1; }
	@cmp -s <(grep '^FIGURE steady' $(PORT_SHARES_DIR)/window.log) <(grep '^FIGURE steady' $(PORT_SHARES_DIR)/counts.log) \
	    || { echo "port-shares: FAIL the counting run's steady window differs from the first run's"; exit 1; }
	@$(call port_table,$(VARIANT) workload seed 1 at $(CORE_PERIOD) ns,$(PORT_SHARES_DIR)/counts.log) \
	    > $(PORT_SHARES_DIR)/port_shares.txt || { cat $(PORT_SHARES_DIR)/port_shares.txt; exit 1; }
	@cat $(PORT_SHARES_DIR)/port_shares.txt

# ------------------------------------------------------------------------------
# Clock pin check on bad trees
# ------------------------------------------------------------------------------

# The check must fail the transform run on release 3.0's RTL (bin91), whose
# pins run in every cycle, and on lp91's RTL with one gate's enable held at 1
# or at 0. The same run on lp91's RTL as it stands must pass. A case only
# counts as caught when a clock pin failed, whatever else the bench found.
PIN_CASES_DIR ?= $(BUILD_ROOT)/lp91/checks/pin_cases
PIN_CASES     := rf_gate0_enable_stuck_1 rf_gate0_enable_stuck_0

lp91-pin-cases: variants/lp91/mutants.txt
	$(MAKE) --no-print-directory VARIANT=lp91 tree
	$(MAKE) --no-print-directory VARIANT=bin91 tree
	@rm -rf $(PIN_CASES_DIR) && mkdir -p $(PIN_CASES_DIR)/gated $(PIN_CASES_DIR)/ungated
	@$(call port_files,$(PIN_CASES_DIR)/gated/files.f,$(LP91_RTL),$(LP91_TREE)/tb)
	@$(call port_run,$(PIN_CASES_DIR)/gated,transform,+test=transform) \
	    || { $(call port_failure,$(PIN_CASES_DIR)/gated/transform.log); echo "lp91-pin-cases: FAIL on lp91's RTL"; exit 1; }
	@echo "lp91-pin-cases: lp91's RTL passes: $$(grep -m 1 '^run .*cycles' $(PIN_CASES_DIR)/gated/transform.log)"
	@$(call port_files,$(PIN_CASES_DIR)/ungated/files.f,$(patsubst rtl/%,$(BUILD_ROOT)/bin91/tree/rtl/%,$(TREE_RTL)),$(LP91_TREE)/tb)
	@failed=0; \
	for case in ungated $(PIN_CASES); do \
	    dir=$(PIN_CASES_DIR)/$$case; \
	    if [ $$case != ungated ]; then \
	        mkdir -p $$dir; \
	        expression=$$(sed -n "s/^$$case\t//p" variants/lp91/mutants.txt); \
	        [ -n "$$expression" ] || { echo "lp91-pin-cases: FAIL no mutant $$case"; exit 1; }; \
	        sed -e "$$expression" $(LP91_TREE)/rtl/vsu_rf_sram.v > $$dir/vsu_rf_sram.v || exit 1; \
	        $(call port_files,$$dir/files.f,$(filter-out %/vsu_rf_sram.v,$(LP91_RTL)) $$dir/vsu_rf_sram.v,$(LP91_TREE)/tb); \
	    fi; \
	    if $(call port_run,$$dir,transform,+test=transform); then \
	        echo "lp91-pin-cases: FAIL $$case passes"; failed=1; \
	    elif ! grep -q 'PORT CLOCK FAIL' $$dir/transform.log; then \
	        echo "lp91-pin-cases: FAIL $$case fails the bench, but no clock pin failed: $$($(call port_failure,$$dir/transform.log))"; \
	        failed=1; \
	    else \
	        echo "lp91-pin-cases: $$case caught, $$(grep -c 'PORT CLOCK FAIL' $$dir/transform.log) clock pin lines, the first:"; \
	        echo "    $$(grep -m 1 -o 'PORT CLOCK FAIL.*' $$dir/transform.log)"; \
	        echo "    the bench's own first verdict: $$(grep -m 1 -oE '^BENCH (PASS|FAIL).*' $$dir/transform.log)"; \
	    fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Gate mutants
# ------------------------------------------------------------------------------

# Mutants of the port gates in the memory wrappers, each of which must fail
# a short run on lp91's RTL. Together the runs select every port of every
# memory, which the unchanged wrappers' run must show.
LP91_MUTANTS     ?= $(BUILD_ROOT)/lp91/checks/gate_mutants
LP91_MUTANT_RUNS := ahb:4 transform:1

# $(call mutant_runs,DIR,OPTIONS): the runs in order, up to the first that fails
define mutant_runs
for run in $(LP91_MUTANT_RUNS); do \
    $(call port_run,$(1),$${run%%:*},+test=$${run%%:*} +seed=$${run##*:} $(2)) || exit 1; \
done
endef

lp91-mutants: variants/lp91/mutants.txt
	$(MAKE) --no-print-directory VARIANT=lp91 tree
	@rm -rf $(LP91_MUTANTS) && mkdir -p $(LP91_MUTANTS)/none
	@$(call port_files,$(LP91_MUTANTS)/none/files.f,$(LP91_RTL),$(LP91_TREE)/tb)
	@( $(call mutant_runs,$(LP91_MUTANTS)/none,+port_counts) ) \
	    || { echo "lp91-mutants: FAIL a run fails with no mutant, see $(LP91_MUTANTS)/none"; exit 1; }
	@cat $(LP91_MUTANTS)/none/*.log | awk -v names="$(PORT_NAMES)" ' \
	    /^PORT COUNT / && match($$3, /\.u_(rf[0-3]|imem_lo|imem_hi)\./) { \
	        selected[substr($$3, RSTART + 3, RLENGTH - 4) " port " substr($$5, 1, 1)] += $$7 } \
	    END { \
	        count = split(names, name, " "); status = 0; \
	        for (i = 1; i <= count; i++) for (port = 0; port < 2; port++) \
	            if (selected[name[i] " port " port] == 0) { \
	                print "lp91-mutants: FAIL the runs never select " name[i] " port " port; status = 1 } \
	        if (status == 0) print "lp91-mutants: the runs pass with no mutant and select every port"; \
	        exit status }'
	@start=$$(date +%s); count=0; survivors=0; \
	while IFS=$$'\t' read -r name expression; do \
	    case "$$name" in ''|'#'*) continue;; esac; \
	    case "$$name" in \
	        rf_*)      wrapper=vsu_rf_sram.v;; \
	        imem_*)    wrapper=vsu_imem_sram.v;; \
	        operand_*) wrapper=vsu_operand.v;; \
	        *) echo "lp91-mutants: FAIL $$name names no wrapper"; exit 1;; \
	    esac; \
	    count=$$((count + 1)); dir=$(LP91_MUTANTS)/$$name; mkdir -p $$dir; \
	    sed -e "$$expression" $(LP91_TREE)/rtl/$$wrapper > $$dir/$$wrapper || exit 1; \
	    $(call port_files,$$dir/files.f,$$(printf '%s\n' $(LP91_RTL) | grep -vx ".*/$$wrapper") $$dir/$$wrapper,$(LP91_TREE)/tb); \
	    if cmp -s $$dir/$$wrapper $(LP91_TREE)/rtl/$$wrapper; then \
	        echo "lp91-mutants: FAIL $$name changes nothing"; survivors=$$((survivors + 1)); \
	    elif ( $(call mutant_runs,$$dir,) ); then \
	        echo "lp91-mutants: FAIL $$name survives"; survivors=$$((survivors + 1)); \
	    else \
	        echo "lp91-mutants: $$name caught: $$(cat $$dir/*.log | $(call port_failure,))"; \
	    fi; \
	done < variants/lp91/mutants.txt; \
	[ $$count -gt 0 ] || { echo "lp91-mutants: FAIL no mutant in variants/lp91/mutants.txt"; exit 1; }; \
	echo "lp91-mutants: $$((count - survivors)) of $$count caught in $$(( $$(date +%s) - start )) s"; \
	[ $$survivors -eq 0 ]

.PHONY: port-shares lp91-pin-cases lp91-mutants
