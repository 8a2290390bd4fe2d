# PIMC uplink PIM canceller

PIMC cancels transmit intermodulation and leakage on two receive branches of
an FDD radio front end. It models the interference from two transmit branches
with third-, fifth- and seventh-order memory-polynomial bases over four taps,
subtracts six weighted bases from every receive sample of each branch, and
adapts the weights by gated NLMS under a residual-spectrum selector and a
divergence monitor that freezes adaptation and restores a checkpoint. It is
one flat ASAP7 hard macro (top module `pimc`) with six SRAM macros, for a
1.10592 GHz core clock at SS and a 245.76 MHz register port.

![Routed layout](runs/005_route.png)

The layout above is the final pass (run 005): an L-shaped outline of
221.40 um whose northeast quarter is left to the neighbouring DPD block's
SRAMs, with the six SRAMs at the outer edges and at the notch corner.

## Status

**Signed off: SIGNOFF PASS** on run 005 (27 checks passed, the rest not applicable with their reasons). The RTL is frozen at commit 2fbe6c8, with one change after the
freeze (commit 719fb78, registering the FFT beat) that run 003's timing
report called for. The outline is fixed at a 221.40 um box (49,018 um2), an
L of 36,763 um2 and a core of 36,050 um2 (specification, Section 13).

## Targets and measured results

Each figure names the run (records in `runs/`) and the commit it came from.
Layout figures are run 005: RTL 719fb78, flow 28f27a7.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 904.224 ps, WNS >= 0 | +21.8 ps (sign-off) | 005 |
| Hold at SS and FF | >= 0 | +18.0 ps (sign-off) | 005 |
| Throughput | one sample per branch every 9 cycles | 9.00 cycles | bench workload, 719fb78 |
| Latency, receive accept to residual | <= 21 cycles | 16 cycles | bench workload, 719fb78 |
| Divergence freeze | <= 8 cycles after the crossing residual | 2 cycles, seen at the ports | bench, 719fb78 |
| Coefficient loop | add, saturate and freeze select in one cycle | one cycle, met in the sign-off's timing | 005 |
| Utilization | 53% starting figure | 53.7% over the L placed, 55.5% final | 005 |
| Vt mix by cell count | SLVT <= 28%, RVT >= 30% | SLVT 7.2%, RVT 64.3%; flops and clock tree RVT | 005 |
| Signal layers | M1 to M7; M8, M9 power | routed on M1 to M7, grid to M9 | 005 |
| Static IR drop | <= 2% per rail | 1.45% (10.2 mV) (estimate: typical-only SRAM views) | 005 |
| Clock slew at the typical corner | <= 60 ps | 22.4 ps | 005 |
| Scan | full scan, 8 chains | 7 x 1,813 clk flops, 83 reg_clk flops; shift simulation passes | 005 |
| Reset | no control output unknown after reset | four-state check passes on RTL and final netlist | 005 |
| Size | about 50,000 placed cells (estimate) | 100,907 placed, K = 6 (twice the estimate) | 005 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | 005 |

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
