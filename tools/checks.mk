# ---------------------------------------------------------------------------
# checks.mk : simulator runs of the project's own checks
# ---------------------------------------------------------------------------
# Included by the Makefile. The four-state reset check runs on the RTL and on
# a netlist, the scan shift check on a stitched netlist, both with the kit's
# cell models in every threshold flavour. Each check also runs on a copy of
# the design with one known fault, and must fail there.

SIMULATOR     := poppy sim
CHECK_THREADS ?= 4
SIMULATE       = $(SIMULATOR) --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1 -nospecify
CELL_MODELS   := build/cells/asap7_cells.v
CHECKS_DIR    := build/checks
BAD_DIR       := $(CHECKS_DIR)/bad
SRAM_MODELS   := sim/fakeram_256x64.sv sim/fakeram_256x128.sv

CHECK_NETLIST ?= $(FLOW_DIR)/place/$(TOP).v
CHECK_LOG     ?= $(FLOW_DIR)/place/place.log

.PHONY: xcheck xcheck-netlist xcheck-fails scan-shift scan-shift-fails

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --out $@

# ---------------------------------------------------------------------------
# Four-state reset check
# ---------------------------------------------------------------------------
# No control output unknown after reset
xcheck:
	@mkdir -p $(CHECKS_DIR)
	@{ for file in $(RTL_FILES) $(SRAM_MODELS) tb/pimc_reset_x_tb.sv; do echo $$file; done; \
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
# Shift through every chain of the stitched netlist
scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_NETLIST) || { echo "scan-shift: no netlist $(CHECK_NETLIST)"; exit 1; }
	@printf '%s\n' $(CHECK_NETLIST) $(SRAM_MODELS) tb/pimc_scan_tb.sv "-v $(CELL_MODELS)" > $(CHECKS_DIR)/scan.f
	lengths="$$($(PYTHON) scripts/chain_lengths.py $(CHECK_LOG))" && \
	    $(SIMULATE) -f $(CHECKS_DIR)/scan.f --top pimc_scan_tb $$lengths 2>&1 | tee $(CHECKS_DIR)/scan.log
	@grep -q "^SCAN PASS" $(CHECKS_DIR)/scan.log

# One chain is cut in the middle of a copy of the netlist: the cut flop's
# scan input is tied low. The check must report that chain, and only that
# chain, as broken.
SCAN_CUT_CHAIN := 3
SCAN_CUT_COPY  := $(BAD_DIR)/$(TOP)_chain_cut.v

scan-shift-fails: $(CELL_MODELS)
	@mkdir -p $(BAD_DIR)
	@test -f $(CHECK_NETLIST) || { echo "scan-shift-fails: no netlist $(CHECK_NETLIST)"; exit 1; }
	@rm -f $(SCAN_CUT_COPY) $(CHECKS_DIR)/scan_fails.log
	$(PYTHON) scripts/bad_inputs.py chain-cut --chain $(SCAN_CUT_CHAIN) --out $(SCAN_CUT_COPY) $(CHECK_NETLIST)
	@printf '%s\n' $(SCAN_CUT_COPY) $(SRAM_MODELS) tb/pimc_scan_tb.sv "-v $(CELL_MODELS)" > $(CHECKS_DIR)/scan_fails.f
	lengths="$$($(PYTHON) scripts/chain_lengths.py $(CHECK_LOG))" && \
	    { $(SIMULATE) -f $(CHECKS_DIR)/scan_fails.f --top pimc_scan_tb $$lengths > $(CHECKS_DIR)/scan_fails.log 2>&1; true; }
	@grep "^SCAN" $(CHECKS_DIR)/scan_fails.log | head -5
	@if grep -q "^SCAN PASS" $(CHECKS_DIR)/scan_fails.log; then \
	    echo "scan-shift-fails: the cut chain passed"; exit 1; fi
	@grep -q "^SCAN chain $(SCAN_CUT_CHAIN): length" $(CHECKS_DIR)/scan_fails.log && grep -q "SCAN FAIL" $(CHECKS_DIR)/scan_fails.log \
	    || { echo "scan-shift-fails: no length fault reported on chain $(SCAN_CUT_CHAIN)"; exit 1; }
	@if grep "^SCAN chain" $(CHECKS_DIR)/scan_fails.log | grep -vq "^SCAN chain $(SCAN_CUT_CHAIN)[: ]"; then \
	    echo "scan-shift-fails: chains left whole were reported too"; exit 1; fi
	@echo "scan-shift-fails: the cut chain failed, as it must"
