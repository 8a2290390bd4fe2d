# ---------------------------------------------------------------------------
# power.mk : simulator runs that dump the workload's activity
# ---------------------------------------------------------------------------
# Included by the Makefile after checks.mk, whose SIMULATE it extends. The
# RTL run dumps unpacked arrays too, since some register banks are arrays.

ACTIVITY_SIMULATE_RTL     = $(SIMULATE) +vcd_arrays
ACTIVITY_SIMULATE_NETLIST = $(SIMULATE)
