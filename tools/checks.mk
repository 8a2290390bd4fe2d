# ---------------------------------------------------------------------------
# checks.mk : simulator runs of the project's own checks
# ---------------------------------------------------------------------------
# Included by the Makefile. The four-state reset check runs on the RTL and on
# a netlist, the scan shift check on a stitched netlist, both with the kit's
# cell models in every threshold flavour. Each check also runs on a copy of
# the design with one known fault, and must fail there, and so does the
# spare flip-flop count of the equivalence summary.

SIMULATOR     := poppy sim
CHECK_THREADS ?= 4
SIMULATE       = $(SIMULATOR) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 -nospecify
CELL_MODELS   := build/cells/asap7_cells.v
CHECKS_DIR    := build/checks
BAD_DIR       := $(CHECKS_DIR)/bad
SRAM_MODELS   := sim/fakeram_256x64.sv sim/fakeram_256x128.sv

CHECK_NETLIST ?= $(FLOW_DIR)/place/$(TOP).v

.PHONY: xcheck xcheck-netlist xcheck-fails scan-shift scan-shift-fails equivalence-summary-fails unit-equivalence

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --out $@

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------
# No control output unknown after reset
xcheck:
	@mkdir -p $(CHECKS_DIR)
	@{ for file in $(CHECK_RTL_FILES) $(SRAM_MODELS) tb/pimc_reset_x_tb.sv; do echo $$file; done; \
	   echo "-v $(CELL_MODELS)"; } > $(CHECKS_DIR)/xcheck_rtl.f
	$(MAKE) --no-print-directory $(CELL_MODELS)
	$(SIMULATE) -f $(CHECKS_DIR)/xcheck_rtl.f --top pimc_reset_x_tb 2>&1 | tee $(CHECKS_DIR)/xcheck_rtl.log
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck_rtl.log

xcheck-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_NETLIST) || { echo "xcheck-netlist: no netlist $(CHECK_NETLIST)"; exit 1; }
	@printf '%s\n' $(CHECK_NETLIST) $(SRAM_MODELS) tb/pimc_reset_x_tb.sv "-v $(CELL_MODELS)" > $(CHECKS_DIR)/xcheck_netlist.f
	$(SIMULATE) -f $(CHECKS_DIR)/xcheck_netlist.f --top pimc_reset_x_tb 2>&1 | tee $(CHECKS_DIR)/xcheck_netlist.log
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck_netlist.log

# The residual output's valid register loses its reset in a copy of its
# file, so m_res_tvalid stays unknown. The check must report unknown cycles
# and fail, and a run that stops before its verdict fails this target.
XCHECK_CUT_FILE     := rtl/pimc_slot.sv
XCHECK_CUT_REGISTER := output_valid
XCHECK_CUT_COPY     := $(BAD_DIR)/$(notdir $(XCHECK_CUT_FILE))

xcheck-fails: $(CELL_MODELS)
	@mkdir -p $(BAD_DIR)
	@rm -f $(XCHECK_CUT_COPY) $(CHECKS_DIR)/xcheck_fails.log
	$(PYTHON) scripts/bad_inputs.py reset-cut --register $(XCHECK_CUT_REGISTER) --reset rst \
	    --out $(XCHECK_CUT_COPY) $(XCHECK_CUT_FILE)
	@printf '%s\n' $(patsubst $(XCHECK_CUT_FILE),$(XCHECK_CUT_COPY),$(RTL_FILES)) $(SRAM_MODELS) \
	    tb/pimc_reset_x_tb.sv "-v $(CELL_MODELS)" > $(CHECKS_DIR)/xcheck_fails.f
	$(SIMULATE) -f $(CHECKS_DIR)/xcheck_fails.f --top pimc_reset_x_tb > $(CHECKS_DIR)/xcheck_fails.log 2>&1 || true
	@tail -5 $(CHECKS_DIR)/xcheck_fails.log
	@if grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck_fails.log; then \
	    echo "xcheck-fails: the register without reset passed"; exit 1; fi
	@grep -q "^XCHECK unknown output" $(CHECKS_DIR)/xcheck_fails.log && grep -q "XCHECK FAIL" $(CHECKS_DIR)/xcheck_fails.log \
	    || { echo "xcheck-fails: the run gave no verdict"; exit 1; }
	@echo "xcheck-fails: the register without reset failed, as it must"

# ---------------------------------------------------------------------------
# Scan shift check
# ---------------------------------------------------------------------------
# Shift through every chain of the stitched netlist. The expected lengths are
# traced in the same netlist, since a metal-only change stitches spare flops
# into chains without a new placement log.
scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_NETLIST) || { echo "scan-shift: no netlist $(CHECK_NETLIST)"; exit 1; }
	@printf '%s\n' $(CHECK_NETLIST) $(SRAM_MODELS) tb/pimc_scan_tb.sv "-v $(CELL_MODELS)" > $(CHECKS_DIR)/scan.f
	lengths="$$($(PYTHON) scripts/chain_lengths.py $(CHECK_NETLIST))" && \
	    $(SIMULATE) -f $(CHECKS_DIR)/scan.f --top pimc_scan_tb $$lengths 2>&1 | tee $(CHECKS_DIR)/scan.log
	@grep -q "^SCAN PASS" $(CHECKS_DIR)/scan.log

# One chain is cut in the middle of a copy of the netlist: the cut flop's
# scan input is tied low. The lengths traced in the cut copy must fail on
# that chain. The copy is simulated with the lengths of the whole netlist,
# and the check must report that chain, and only that chain, as broken.
SCAN_CUT_CHAIN := 3
SCAN_CUT_COPY  := $(BAD_DIR)/$(TOP)_chain_cut.v

scan-shift-fails: $(CELL_MODELS)
	@mkdir -p $(BAD_DIR)
	@test -f $(CHECK_NETLIST) || { echo "scan-shift-fails: no netlist $(CHECK_NETLIST)"; exit 1; }
	@rm -f $(SCAN_CUT_COPY) $(CHECKS_DIR)/scan_fails.log $(CHECKS_DIR)/scan_fails_lengths.log
	$(PYTHON) scripts/bad_inputs.py chain-cut --chain $(SCAN_CUT_CHAIN) --out $(SCAN_CUT_COPY) $(CHECK_NETLIST)
	@if $(PYTHON) scripts/chain_lengths.py $(SCAN_CUT_COPY) > $(CHECKS_DIR)/scan_fails_lengths.log 2>&1; then \
	    cat $(CHECKS_DIR)/scan_fails_lengths.log; echo "scan-shift-fails: the cut chain traced whole"; exit 1; fi
	@cat $(CHECKS_DIR)/scan_fails_lengths.log
	@grep -q "chain $(SCAN_CUT_CHAIN) after" $(CHECKS_DIR)/scan_fails_lengths.log \
	    || { echo "scan-shift-fails: the lengths did not fail on chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@printf '%s\n' $(SCAN_CUT_COPY) $(SRAM_MODELS) tb/pimc_scan_tb.sv "-v $(CELL_MODELS)" > $(CHECKS_DIR)/scan_fails.f
	lengths="$$($(PYTHON) scripts/chain_lengths.py $(CHECK_NETLIST))" && \
	    { $(SIMULATE) -f $(CHECKS_DIR)/scan_fails.f --top pimc_scan_tb $$lengths > $(CHECKS_DIR)/scan_fails.log 2>&1; true; }
	@grep "^SCAN" $(CHECKS_DIR)/scan_fails.log | head -5
	@if grep -q "^SCAN PASS" $(CHECKS_DIR)/scan_fails.log; then \
	    echo "scan-shift-fails: the cut chain passed"; exit 1; fi
	@grep -q "^SCAN chain $(SCAN_CUT_CHAIN): length" $(CHECKS_DIR)/scan_fails.log && grep -q "SCAN FAIL" $(CHECKS_DIR)/scan_fails.log \
	    || { echo "scan-shift-fails: no length fault reported on chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@if grep "^SCAN chain" $(CHECKS_DIR)/scan_fails.log | grep -vq "^SCAN chain $(SCAN_CUT_CHAIN)[: ]"; then \
	    echo "scan-shift-fails: chains left whole were reported too"; exit 1; fi
	@echo "scan-shift-fails: the cut chain failed, as it must"

# ---------------------------------------------------------------------------
# Spare flip-flops in the equivalence summary
# ---------------------------------------------------------------------------
# A small layout and its copy patched by the test table stand in for a
# release. The summary must pass the copy with the table, and fail it
# without the table and the unpatched netlist with it. The report is a
# stand-in that reads EQUIVALENT, so only the spare count can fail.
SUMMARY_DIR := $(CHECKS_DIR)/summary

equivalence-summary-fails:
	@rm -rf $(SUMMARY_DIR) && mkdir -p $(SUMMARY_DIR)
	$(PYTHON) tests/eco_base.py --out $(SUMMARY_DIR)/base
	$(PYTHON) tests/eco_patch.py --def $(SUMMARY_DIR)/base/$(TOP).def --netlist $(SUMMARY_DIR)/base/$(TOP).v \
	    --patch $(SUMMARY_DIR)/base/patch.tsv --out $(SUMMARY_DIR)/patched
	@printf '%s\n' '{"verdict": "EQUIVALENT", "counted": {"stores": [30, 31]}, "comparison": {"compare_points_compared": 30}}' \
	    > $(SUMMARY_DIR)/report.json
	$(call EQUIVALENCE_SUMMARY,$(SUMMARY_DIR),$(SUMMARY_DIR)/patched/$(TOP).v,$(SUMMARY_DIR)/patched/patch.tsv)
	@if $(call EQUIVALENCE_SUMMARY,$(SUMMARY_DIR),$(SUMMARY_DIR)/patched/$(TOP).v) > $(SUMMARY_DIR)/no_table.log 2>&1; then \
	    cat $(SUMMARY_DIR)/no_table.log; echo "equivalence-summary-fails: the patched netlist passed without its table"; exit 1; fi
	@grep "spare_c000_flop_0 is clocked from clknet_leaf_0_clk, but no patch table is given" $(SUMMARY_DIR)/no_table.log \
	    || { cat $(SUMMARY_DIR)/no_table.log; echo "equivalence-summary-fails: no fault on the clocked spare"; exit 1; }
	@if $(call EQUIVALENCE_SUMMARY,$(SUMMARY_DIR),$(SUMMARY_DIR)/base/$(TOP).v,$(SUMMARY_DIR)/base/patch.tsv) \
	    > $(SUMMARY_DIR)/unpatched.log 2>&1; then \
	    cat $(SUMMARY_DIR)/unpatched.log; echo "equivalence-summary-fails: the unpatched netlist passed with the table"; exit 1; fi
	@grep "spare_c000_flop_0 is used by the patch, but its clock input is tied" $(SUMMARY_DIR)/unpatched.log \
	    || { cat $(SUMMARY_DIR)/unpatched.log; echo "equivalence-summary-fails: no fault on the tied spare"; exit 1; }
	@echo "equivalence-summary-fails: both bad netlists failed, as they must"

# ---------------------------------------------------------------------------
# Equivalence of one unit with an earlier version
# ---------------------------------------------------------------------------
# make unit-equivalence UNIT=pimc_nlms [BASE=commit] [UNIT_RTL=folder] [UNIT_MODE=reset]
# UNIT_RTL holds changed copies of RTL files, taken by file name in place of
# the work tree's, so that a bad case needs no edit of a tracked file.
BASE        ?= 437d019
UNIT_RTL    ?=
UNIT_MODE   ?= settled
UNIT_EQ_DIR := $(FLOW_DIR)/unit_equivalence

unit-equivalence:
	@test -n "$(UNIT)" || { echo "unit-equivalence: name the unit, for example UNIT=pimc_nlms"; exit 1; }
	$(PYTHON) tools/unit_equivalence.py --unit $(UNIT) --base $(BASE) --folder $(UNIT_EQ_DIR)/$(UNIT) \
	    --threads $(THREADS) --wall $(EQUIVALENCE_WALL) $(if $(UNIT_RTL),--rtl-dir $(UNIT_RTL)) --mode $(UNIT_MODE) \
	    --synthesis-tool $(SYNTHESIS_TOOL) --synthesis-script $(SYNTHESIS_SCRIPT) --equivalence-tool $(EQUIVALENCE_TOOL)
