# ---------------------------------------------------------------------------
# tools.mk : tool commands and options of the flow
# ---------------------------------------------------------------------------
# The Makefile names steps only; the commands behind them are set here.

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTHESIS_TOOL    := gatesyn
SYNTHESIS_SCRIPT  := tools/synth.tcl
SYNTHESIZE         = SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" \
                     SYNTH_SDC=$(SDC_FUNC) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
                     $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT)
SYNTHESIZE_UNITS   = SYNTH_UNITS=1 $(call SYNTHESIZE,$(1))

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
LAYOUT_TOOL       := laypnr
LAYOUT_HOOKS      := tools/layout_hooks.tcl
LAYOUT             = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                     $(LAYOUT_TOOL) -exit $(1)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# The job runs in the real build folder (no symbolic link on its path), with
# its inputs one folder below.
EQUIVALENCE_TOOL  := eqcheck
EQUIVALENCE_WALL  := 1200
EQUIVALENCE_JOB    = python3 tools/eqcheck_job.py --top $(TOP) --netlist $(1) --folder $(2) \
                     --stages $(3) --threads $(THREADS) --wall $(EQUIVALENCE_WALL) \
                     --reference-tool $(SYNTHESIS_TOOL) $(if $(5),--register-moves $(5)) $(4)
EQUIVALENCE        = cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml
EQUIVALENCE_SUMMARY = python3 tools/eqcheck_summary.py --report $(1)/report.json --netlist $(2) $(if $(3),--patch $(3))

# ---------------------------------------------------------------------------
# Versions, for the record
# ---------------------------------------------------------------------------
TOOL_VERSIONS      = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIVALENCE_TOOL) --version
