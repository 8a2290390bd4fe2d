# PIMC uplink PIM canceller

PIMC cancels transmit intermodulation and leakage on two receive branches of
an FDD radio front end. It models the interference from two transmit branches
with third-, fifth- and seventh-order memory-polynomial bases over four taps,
subtracts six weighted bases from every receive sample of each branch, and
adapts the weights by gated NLMS under a residual-spectrum selector and a
divergence monitor that freezes adaptation and restores a checkpoint. It is
one flat ASAP7 hard macro (top module `pimc`) with six SRAM macros, for a
1.10592 GHz core clock at SS and a 245.76 MHz register port.

![Routed layout](runs/002_route.png)

The layout above is the first routed pass (run 002): an L-shaped outline
whose northeast quarter is left to the neighbouring DPD block's SRAMs.

## Status

**Not signed off.** The block has been taken to GDS and through the whole
sign-off once (run 002); see the table below and `signoff/pending` for what
is still open. The RTL is frozen at commit 2fbe6c8.

## Targets and measured results

Each figure names the run (records in `runs/`) and the commit it came from.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 904.224 ps, WNS >= 0 | -38.3 ps (sign-off, 17 endpoints) | 002, 46068ce |
| Hold at SS and FF | >= 0 | +14.0 ps (sign-off, FF) | 002, 46068ce |
| Throughput | one sample per branch every 9 cycles | 9.00 cycles | bench workload, 2fbe6c8 |
| Latency, receive accept to residual | <= 21 cycles | 16 cycles | bench workload, 2fbe6c8 |
| Divergence freeze | <= 8 cycles after the crossing residual | 2 cycles (at the ports) | bench restore, 2fbe6c8 |
| Coefficient loop | add, saturate and freeze select in one cycle | one cycle by construction, timed in the loop | RTL 2fbe6c8 |
| Utilization | 53% starting figure | 53% over the L (outline); 54.6% placed | 001 |
| Vt mix by cell count | SLVT <= 28%, RVT >= 30% | SLVT 3.5%, RVT 65.9% | 002, final |
| Signal layers | M1 to M7; M8, M9 power | routed on M1 to M7, grid to M9 | 002 |
| Static IR drop | <= 2% per rail | not measured yet | |
| Size | about 50,000 placed cells | 123,148 (run 002); 86,306 synthesized at freeze | 002; 2fbe6c8 |
| Scan | full scan, 8 chains | 8 chains, shift simulation passes | 001 placed netlist |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (see pending) | 002 |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, test plan, plan review, integration notes (reStructuredText) |
| `rtl/`, `sim/` | the RTL, one module per file, and the SRAM simulation models |
| `model/` | the bit-exact Python model, its tests and the generator of `tests/cases/` |
| `tb/` | the top-level testbench, the four-state reset check and the scan shift check |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `scripts/` | the Tcl flow by stage and the project's own checks |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools, with their versions |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, run records and pictures |

## Tools needed

- `signoff`, the sign-off command installed on the machine, which judges
  every check of the block. Only its SIGNOFF PASS signs the block off.
- The synthesis, place-and-route, simulation and equivalence tools that
  `tools/README.rst` names, with their versions and the step each runs.
- OpenROAD, KLayout, Verilator and Python 3.11 for pictures, the GDS merge,
  the bench and the project's own checks.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, equivalence, the early sign-off and the floorplan check |
| `make signoff` | rebuilds from a clean checkout to GDS and the hand-off views, and runs the whole sign-off and the project's own checks |
| `make views` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `python3 model/gen_cases.py` | regenerates the bench programs and expected results |

CI runs `.ci/run`, which calls the test command:

    make ci
