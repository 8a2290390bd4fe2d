# ---------------------------------------------------------------------------
# checks.mk : simulator runs of the project's own checks
# ---------------------------------------------------------------------------
# Included by the Makefile. The four-state reset check runs on the RTL and on
# a netlist, the scan shift check on a stitched netlist, both with the kit's
# cell models in every threshold flavour.

SIMULATOR   := poppy sim
CELL_MODELS := build/cells/asap7_cells.v
CHECKS_DIR  := build/checks
SRAM_MODELS := sim/fakeram_256x64.sv sim/fakeram_256x128.sv

CHECK_NETLIST ?= $(FLOW_DIR)/place/$(TOP).v
CHECK_LOG     ?= $(FLOW_DIR)/place/place.log

.PHONY: xcheck xcheck-netlist scan-shift

$(CELL_MODELS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --out $@

# No control output unknown after reset, in four states
xcheck:
	@mkdir -p $(CHECKS_DIR)
	@{ for file in $(RTL_FILES) $(SRAM_MODELS) tb/pimc_reset_x_tb.sv; do echo $$file; done; \
	   echo "-v $(CELL_MODELS)"; } > $(CHECKS_DIR)/xcheck_rtl.f
	$(MAKE) --no-print-directory $(CELL_MODELS)
	$(SIMULATOR) -f $(CHECKS_DIR)/xcheck_rtl.f --top pimc_reset_x_tb --seed 1 -nospecify 2>&1 | tee $(CHECKS_DIR)/xcheck_rtl.log
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck_rtl.log

xcheck-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_NETLIST) || { echo "xcheck-netlist: no netlist $(CHECK_NETLIST)"; exit 1; }
	@printf '%s\n' $(CHECK_NETLIST) $(SRAM_MODELS) tb/pimc_reset_x_tb.sv "-v $(CELL_MODELS)" > $(CHECKS_DIR)/xcheck_netlist.f
	$(SIMULATOR) -f $(CHECKS_DIR)/xcheck_netlist.f --top pimc_reset_x_tb --seed 1 -nospecify 2>&1 | tee $(CHECKS_DIR)/xcheck_netlist.log
	@grep -q "^XCHECK PASS" $(CHECKS_DIR)/xcheck_netlist.log

# Shift through every chain of the stitched netlist
scan-shift: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_NETLIST) || { echo "scan-shift: no netlist $(CHECK_NETLIST)"; exit 1; }
	@printf '%s\n' $(CHECK_NETLIST) $(SRAM_MODELS) tb/pimc_scan_tb.sv "-v $(CELL_MODELS)" > $(CHECKS_DIR)/scan.f
	lengths="$$($(PYTHON) scripts/chain_lengths.py $(CHECK_LOG))" && \
	    $(SIMULATOR) -f $(CHECKS_DIR)/scan.f --top pimc_scan_tb --seed 1 -nospecify $$lengths 2>&1 | tee $(CHECKS_DIR)/scan.log
	@grep -q "^SCAN PASS" $(CHECKS_DIR)/scan.log
