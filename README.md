# PIMC uplink PIM canceller

PIMC cancels transmit intermodulation and leakage on two receive branches of
an FDD radio front end. It models the interference from two transmit branches
with third-, fifth- and seventh-order memory-polynomial bases over four taps,
subtracts six weighted bases from every receive sample of each branch, and
adapts the weights by gated NLMS under a residual-spectrum selector and a
divergence monitor that freezes adaptation and restores a checkpoint. It is
one flat ASAP7 hard macro (top module `pimc`) with six SRAM macros, for a
1.10592 GHz core clock at SS and a 245.76 MHz register port.

![Routed layout](runs/007_route.png)

The picture is the released layout (release 1.0, run 007): an L-shaped outline of
221.40 um whose northeast quarter is left to the neighbouring DPD block's
SRAMs, with the six SRAMs at the outer edges and at the notch corner.

## Targets and measured results

Every figure below comes from run 007, the release run of version 1.0
(record `runs/007_release_1_0.rst`), made by `make signoff` under the
release bars in one go from a clean checkout of commit e5d4ef3. Bench
figures come from the sign-off's bench check in the same run. The layout is
byte for byte that of run 006 (`runs/006_closure.rst`, commit bd8a728), the
closure run that recorded `runs/signoff.csv`.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS | 904.224 ps, WNS >= 0 in every mode | +21.8 ps (func), +7,550 ps (shift) |
| Hold at SS and FF | >= 0 in every mode | +18.0 ps (FF), +46.2 ps (SS) |
| Register port clock | 245.76 MHz, asynchronous | met; crossings check passes |
| Scan shift mode | 100 MHz | met in the sign-off's shift mode |
| Throughput | one sample per branch every 9 cycles | 9 cycles |
| Latency, receive accept to residual | <= 21 cycles | 16 cycles |
| Divergence freeze | <= 8 cycles after the crossing residual | 2 cycles (to the frozen flag at the port) |
| Coefficient loop | add, saturate and freeze select in one cycle | one cycle, met in the sign-off's timing |
| Utilization | 53% starting figure | 53.7% over the L placed, 55.5% final |
| Outline | fixed at RTL freeze | 221.40 um box, die area 49,018 um2, L of 36,763 um2 |
| Vt mix by cell count | SLVT <= 28%, RVT >= 30% | SLVT 7.2%, RVT 64.3%; flip-flops and clock tree RVT |
| Signal layers | M1 to M7; M8, M9 power | routed on M1 to M7, grid to M9 |
| Static IR drop | <= 2% per rail | 1.45% (10.2 mV), an estimate (typical-only SRAM views) |
| Clock slew at the typical corner | <= 60 ps | 22.4 ps |
| Notch | nothing of the block in it | GDS and LEF checks pass |
| Scan | full scan | 8 chains: 7 x 1,813 clk flops, 83 reg_clk flops; shift simulation passes |
| Reset | no control output unknown after reset | four-state check passes on RTL and final netlist |
| Size | about 50,000 placed cells (estimate) | 100,907 placed at K = 6, about twice the estimate |
| Bench coverage and mutants | sign-off bars | 100% lines, 99.8% branches; mutants 29 of 30, 20 of 20 in control logic |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

## Status

**Release 1.0**, commit e5d4ef3 (release notes: `doc/release_notes.rst`)

Signed off by run 007 (commit e5d4ef3): SIGNOFF PASS under the release
bars, with 29 checks passed, the rest not applicable with the command's
reasons, nothing open, the record within 2% of run 006's figures, and every
own check of `make signoff` passing in the same run (scan shift, four-state
reset, Vt mix, floorplan, clock report, abstract and GDS notch). The RTL is
frozen at commit 2fbe6c8, with one change after the freeze (commit 719fb78,
registering the FFT beat) that run 003's timing report called for.

Open and known limits:

- No row is pending in `signoff/pending`.
- Power (72.1 mW) and the IR drop rest on the SRAMs' typical-only views and
  on the requirements' SRAM power estimates, so both are estimates.
- The size is about twice the requirements' estimate of 50,000 placed
  cells, at K = 6, the smallest value that the architecture accepts
  (`runs/001_sizing.rst`).
- Three mutants of the draws examined are known weaknesses, listed in the
  test plan (`doc/verification.rst`, Section 4): two that are believed
  equivalent but whose proofs ended undecided (an update clock gate moved to
  the falling edge, an extra delta load), and one saturation constant that
  no test reaches yet.

## Hand-off views

`make views` writes every view into `build/views/` from the final layout:
the GDS, the LEF abstract, Liberty timing models at SS, TT and FF, the final
netlist with scan and a simulation netlist without physical-only cells, one
SPEF that serves every sign-off corner (the kit has one set of extraction
rules), the standalone SDC of the functional and shift modes, and the
Vt-mix report. The integration notes (`doc/integration.rst`) list each file
with its source, and give the pins, supply straps, insertion delays, port
budgets, resets and scan rules. `make views` empties `build/views/` first,
but not `build/views_timing/`, where `make views-timing` writes its report.

The Vt-mix report of the released layout (run 007) begins:

    flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
    RVT          64837   64.3%    10335.0   71.9%          8.12    8.5%        111.80   15.3%
    LVT          28789   28.5%     3221.9   22.4%         21.86   22.8%        212.10   29.0%
    SLVT          7281    7.2%      823.7    5.7%         65.91   68.7%        406.72   55.7%
    total       100907  100.0%    14380.6  100.0%         95.90  100.0%        730.62  100.0%

Flip-flops, clock gates and the clock tree are all RVT (13,800 cells). The
leakage is read at TT (0.70 V, 25 C) and SS (0.63 V, 100 C) without an
activity file; the six SRAMs add 773 uW by their typical view.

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
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table, run records, pictures and the recorded sign-off figures |

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants, the flow through placement, equivalence, the early sign-off, the floorplan check and the fail targets of the own checks |
| `make signoff` | rebuilds from a clean checkout to GDS and the hand-off views, runs the project's own checks and the whole sign-off, then times the views alone and writes the insertion report |
| `make views` | every hand-off view into `build/views/` |
| `make views-timing` | times the final layout from the views alone, beside the sign-off's slacks |
| `make vt-report` | the Vt-mix report of the final layout |
| `python3 model/gen_cases.py` | regenerates the bench programs and expected results |

The flow runs at a fixed thread count (`THREADS`, 8 by default), at which it
repeats exactly. CI runs `.ci/run`, which calls the test command:

    make ci

## Tools needed

- `signoff`, the sign-off command installed on the machine, which judges
  every check of the block. Only its SIGNOFF PASS signs the block off.
- The synthesis, place-and-route, simulation and equivalence tools that
  `tools/README.rst` names, with their versions and the step each runs.
- OpenROAD, KLayout, Verilator and Python 3.11 for pictures, the GDS merge,
  the bench and the project's own checks.
