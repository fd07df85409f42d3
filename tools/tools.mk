# ----------------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout, simulation and proof tools
# ----------------------------------------------------------------------------

# ============================================================================
# Programs
# ============================================================================

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
SIM_TOOL      := poppy

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,LEVEL,FILE_LIST,SDC,MACROS,BLACK_BOXES,VT)
# Writes build/LEVEL/synth/LEVEL.v, its stages for the proof and reports.
synthesize = $(SYNTH_TOOL) tools/synth.tcl -level $1 -files $2 -sdc $3 \
	-out build/$1/synth -threads $(THREADS) -macros "$4" -boxes "$5" -vt "$6" \
	> build/$1/synth/synth.log 2>&1 \
	|| { tail -20 build/$1/synth/synth.log; exit 1; }

# $(call synth_summary,LEVEL)
synth_summary = python3 tools/synth_summary.py build/$1/synth

SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# ============================================================================
# Layout
# ============================================================================

# $(call layout_run,SCRIPT,LOG): one step of the layout flow, without GUI.
layout_run = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) $1 > $2 2>&1

# ============================================================================
# Simulation
# ============================================================================

# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(SIM_TOOL) sim -f $1 --top $2 --seed $3 $4

# ============================================================================
# Equivalence
# ============================================================================

# $(call prove,LEVEL,NETLIST,FILE_LIST,MACROS,BLACK_BOXES,CLOCKS,RESETS)
# Proves the netlist against the RTL with scan_en held at 0 and the scan
# outputs taken off both sides. A layout netlist is proved in two stages: the
# synthesized netlist against the RTL, then the layout netlist against the
# synthesized one.
prove = tools/eqcheck/run --level $1 --netlist $2 --synthesized build/$1/synth/$1.v \
	--files $3 --macros "$4" --boxes "$5" --clocks "$6" --resets "$7" \
	--threads $(THREADS) --out build/$1/eqcheck
