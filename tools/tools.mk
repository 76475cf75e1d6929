# ============================================================================
# tools.mk  Commands of the synthesis, layout and check tools
# ============================================================================

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
SIM_TOOL     := poppy
EQUIV_TOOL   := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT ?= 2

# Elaboration check of the RTL alone
ELAB_CMD      = $(SYNTH_TOOL) elab --top $(DESIGN_TOP) $(addprefix -D ,$(DESIGN_DEFINES)) --lib $(LIB_SLOW) -o $(1) $(2)

# Synthesis by script: netlist, report folder, sources
SYNTH_CMD     = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# Inner stages that the synthesis script writes beside its netlist: netlist
SYNTH_STAGES  = $(basename $(1))_stages

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout tool runs one flow script a stage; its thread count is pinned
# so that a stage repeats exactly.
LAYOUT_CMD    = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Summary line of a synthesis log: cells, registers, area and estimated slack
SYNTH_SUMMARY = grep -h "FLOW-040" $(1) || true

# The tree builder spends skew on data paths unless it is bounded, and the
# port registers must stay near the mean clock arrival.
CTS_ARGS      := -max_skew 0.15

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state run of a testbench: top, file list
SIM_CMD       = $(SIM_TOOL) sim --threads $(DFT_THREADS) --top $(1) -f $(2)

# Every register and memory of the design drawn at random before the run,
# the rest of the run in four states: seed
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(DESIGN_TOP)

# Macro definition on the command line: NAME=VALUE
SIM_DEFINE    = +define+$(1)

# Kit cell models without their specify blocks, SRAM models in their
# functional form
SIM_KIT_OPTS  = -nospecify +define+FUNCTIONAL

# Verilog netlist of a layout: script
NETLIST_CMD   = $(LAYOUT_TOOL) -no_init -no_splash -threads $(DFT_THREADS) -exit $(1)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_THREADS   := 4
EQUIV_BUDGET_S  := 600
EQUIV_CLOCKS    := clk hclk
EQUIV_CONSTANTS := scan_en=0
EQUIV_SCAN_OUT  := scan_out

# Verdict of eqcheck on a proven difference
EQUIV_REFUSAL   := Verdict: NOT-EQUIVALENT (exit 1)

# The reference is the RTL as word-level cells, and the scan outputs, which
# the RTL ties low and the stitched chains drive, are left out of both
# designs. eqcheck refuses inputs in its own folder and paths through a
# symbolic link, so the folder must be a real path and the inputs go to in/.
EQUIV_REF_CMD = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix -D ,$(DESIGN_DEFINES)) $(addprefix --lib ,$(LIB_SLOW) $(MACRO_LIBS_SLOW)) \
                --remove-port $(EQUIV_SCAN_OUT) --threads $(EQUIV_THREADS) \
                --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL)

# Reference, hints, candidate and job of one check: folder, netlist
EQUIV_PREPARE = rm -rf $(1)/in && mkdir -p $(1)/in && \
                $(call EQUIV_REF_CMD,$(1)) && \
                cp -r $(call SYNTH_STAGES,$(BUILD)/synth.v) $(1)/in/stages && \
                python3 tools/eqcheck_job.py --work $(1) --netlist $(2) --top $(DESIGN_TOP) \
                    --liberty $(LIB_SLOW) $(MACRO_LIBS_SLOW) --clocks $(EQUIV_CLOCKS) \
                    --constants $(EQUIV_CONSTANTS) --remove-port $(EQUIV_SCAN_OUT) \
                    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# Proof in the folder of EQUIV_PREPARE, which passes on exit 0 alone
EQUIV_CMD     = (cd $(1) && $(EQUIV_TOOL) --config job.yaml)
