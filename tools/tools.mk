# ==============================================================================
# tools.mk: tool commands and recipes for the VSU build
# ==============================================================================

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= laypnr
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck

TOOLS_DIR    := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The speed bin, its power recovery, the 512-instruction derivative (both
# of its layouts) and the -40 to 100 °C grade map at high effort, which the
# bin's trial B3 took from -0.44 ns to +0.31 ns of flat setup at 11.0 ns. The
# grade's lane took 41,972 um2 there against 43,943 um2 at the default effort.
# The other variants keep the default.
# The setting follows each make's own variant, so that a compact build made
# from the bin's make does not inherit the bin's effort.
SYNTH_EFFORT_bin91 := high
SYNTH_EFFORT_lp91  := high
SYNTH_EFFORT_im512 := high
SYNTH_EFFORT_im512b := high
SYNTH_EFFORT_wide83 := high
SYNTH_EFFORT        = $(SYNTH_EFFORT_$(VARIANT))
export SYNTH_EFFORT

# $(call synthesize,LOG): the SYNTH_* variables are exported by the caller.
# gatesyn only warns (SDC-002) on an SDC line that it could not run, which
# would drop that constraint, so such a warning fails the stage.
define synthesize
$(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
! grep -m 5 'SDC-002' $(1) || { echo "synthesis: an SDC line did not run, see $(1)"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(call layout,SCRIPT,LOG): one stage in a session of its own.
define layout
$(PNR_EXE) -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
    || { tail -30 $(2); exit 1; }
endef

# Settings that only this layout tool takes, which the flow sources where the
# folder has a script of the stage's name
LAYOUT_HOOKS := $(TOOLS_DIR)/hooks

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# $(call simulate,FILELIST,TOP,SEED,LOG)
define simulate
$(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# $(call simulate_cells,FILELIST,TOP,SEED,LOG): the kit's cell models without
# their specify blocks, so that a netlist runs from X in zero delay.
define simulate_cells
$(SIM_EXE) sim -nospecify -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# $(call simulate_random_start,FILELIST,TOP,SEED,LOG,MODULE): every instance of
# MODULE starts from a random two-state value that SEED draws.
define simulate_random_start
$(SIM_EXE) sim -nospecify --two-state=random:$(3) --two-state-module $(5) -f $(1) --top $(2) --seed $(3) \
    > $(4) 2>&1 || { tail -30 $(4); exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one folder below.
# Scan is held off and the scan output leaves both designs, because the chain
# is stitched after synthesis.
EQUIV_BUDGET ?= 1800

# $(call equivalence,DIR,TOP,NETLIST,STAGES,LIBERTY,RTL,CLOCKS,SCAN_OUTPUTS)
define equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_EXE) ref --top $(2) $(foreach lib,$(5),--lib $(lib)) \
    $(foreach port,$(8),--remove-port $(port)) \
    --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(6) > $(1)/ref.log 2>&1 \
    || { tail -20 $(1)/ref.log; exit 1; }
python3 $(TOOLS_DIR)/remove_ports.py $(3) $(1)/in/net.v $(8)
cp -r $(4) $(1)/in/stages
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(2)'" \
    "verilog_design2_top: '$(2)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: [$(subst $(space),$(comma) ,$(7))]" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "report_json: 'report.json'" \
    "log_file: 'equivalence.log'" \
    "budget_wall_s: $(EQUIV_BUDGET)" \
    > $(1)/job.yaml
cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > run.log 2>&1 \
    || { tail -30 run.log; exit 1; }
endef

comma := ,
empty :=
space := $(empty) $(empty)

# ------------------------------------------------------------------------------
# Versions
# ------------------------------------------------------------------------------

tool-versions:
	@$(SYNTH_EXE) --version | head -1
	@$(PNR_EXE) -version | head -1
	@$(SIM_EXE) --version | head -1
	@$(EQUIV_EXE) --version | head -1

.PHONY: tool-versions
