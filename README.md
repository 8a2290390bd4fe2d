# PIMC uplink PIM canceller

PIMC cancels transmit intermodulation and leakage on two receive branches of
an FDD radio front end. It models the interference from two transmit branches
with third-, fifth- and seventh-order memory-polynomial bases over four taps,
subtracts six weighted bases from every receive sample of each branch, and
adapts the weights by gated NLMS under a residual-spectrum selector and a
divergence monitor that freezes adaptation and restores a checkpoint. It is
one flat ASAP7 hard macro (top module `pimc`) with six SRAM macros, for a
1.10592 GHz core clock at SS and a 245.76 MHz register port.

![Routed layout](runs/012_route.png)

The picture is the released layout (release 1.2, the layout of runs 012
and 013): an L-shaped outline of 221.40 um whose northeast quarter is left
to the neighbouring DPD block's SRAMs, with the six SRAMs at the outer
edges and at the notch corner. It carries 100 clusters of spare cells for
metal-only changes (`runs/012_spares_placement.png` marks them).

## Targets and measured results

Every figure below comes from run 013, the release run of version 1.2
(record `runs/013_release_1_2.rst`), made by `make signoff` under the
release bars in one go from a clean checkout of commit 91e8113. Bench
figures come from the sign-off's bench check in the same run. The layout is
byte for byte that of run 012 (`runs/012_spares.rst`, commit 3153969), the
closure run that recorded `runs/signoff.csv`.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS | 904.224 ps, WNS >= 0 in every mode | +10.3 ps (func), +7,478.2 ps (shift) |
| Hold at SS and FF | >= 0 in every mode | +18.0 ps (FF), +47.1 ps (SS) |
| Register port clock | 245.76 MHz, asynchronous | met; crossings check passes |
| Scan shift mode | 100 MHz | met in the sign-off's shift mode |
| Throughput | one sample per branch every 9 cycles | 9 cycles |
| Latency, receive accept to residual | <= 21 cycles | 16 cycles |
| Divergence freeze | <= 8 cycles after the crossing residual | 2 cycles (to the frozen flag at the port) |
| Coefficient loop | add, saturate and freeze select in one cycle | one cycle, met in the sign-off's timing |
| Utilization | 53% starting figure | 54.2% over the L placed, 56.1% final |
| Outline | fixed at RTL freeze | 221.40 um box, die area 49,018 um2, L of 36,763 um2 |
| Vt mix by cell count | SLVT <= 28%, RVT >= 30% | SLVT 1.0%, RVT 85.2%; flip-flops, clock tree and spares RVT |
| Standard-cell leakage at SS, 100 C | <= 511 uW (release 1.1) | 307.3 uW, spares 1.7 uW of it (30.9 uW at TT; 274.8 uW in release 1.1) |
| Signal layers | M1 to M7; M8, M9 power | routed on M1 to M7, grid to M9 |
| Static IR drop | <= 2% per rail | 1.45% (10.2 mV), an estimate (typical-only SRAM views) |
| Power, workload at TT | no higher than release 1.0 (72.07 mW) | 71.82 mW, an estimate |
| Clock slew at the typical corner | <= 60 ps | 22.7 ps |
| Notch | nothing of the block in it | GDS and LEF checks pass |
| Scan | full scan | 8 chains: 7 x 1,813 clk flops, 83 reg_clk flops; shift simulation passes |
| Reset | no control output unknown after reset | four-state check passes on RTL and final netlist |
| Spare cells | gates and flip-flops within 15 um of any logic cell, at most 2% of the cell area | 100 clusters, 1,400 cells (200 SDFHx1), 177.9 um2 (1.2%); farthest logic cell 12.78 um |
| Size | about 50,000 placed cells (estimate) | 103,074 placed at K = 6 (1,400 of them spares), about twice the estimate |
| Bench coverage and mutants | sign-off bars | 100% lines, 99.8% branches; mutants 29 of 30, 20 of 20 in control logic |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

The leakage is read as the Vt-mix report reads it (`make vt-report`),
without an activity file; the sign-off's own leakage at TT with the
workload's activity (`leakage_power_mw`) is 0.810 mW, SRAMs included
(0.803 mW in release 1.1).

## Status

**Release 1.2**, commit 91e8113 (release notes: `doc/release_notes.rst`)

Signed off by run 013 (commit 91e8113): SIGNOFF PASS under the release
bars, with 29 checks passed, the rest not applicable with the command's reasons, nothing open, the record within 2% of run 012's
figures, and every own check of `make signoff` passing in the same run
(scan shift, four-state reset, Vt mix, floorplan with the spare cells on
the placed and the final layout, clock report, abstract and GDS notch,
leakage report, equivalence of the final netlist). Release 1.2 keeps the
RTL and constraints of 1.0 and adds spare cells for metal-only changes:
100 clusters placed by a flow step after the first global placement
(specification, Section 13.4; `runs/012_spares.rst`), which the
integration notes (Section 7) tell how to use. The bench now also
saturates an update on the staging register of an outgoing coefficient.
The RTL is frozen at commit 2fbe6c8, with one change after the freeze
(commit 719fb78, registering the FFT beat) that run 003's timing report
called for.

Earlier releases are rebuilt by checking out their commit into a clean
folder beside the locked limits, linking `build/` to an empty folder, and
running `THREADS=8 make signoff SIGNOFF_ARGS=--release` and then
`THREADS=8 make views`: release 1.1 is commit 9c6457b (run 010, record
`runs/010_release_1_1.rst`), release 1.0 commit e5d4ef3 (run 007, record
`runs/007_release_1_0.rst`).

Open and known limits:

- No row is pending in `signoff/pending`.
- Power (71.8 mW) and the IR drop rest on the SRAMs' typical-only views and
  on the requirements' SRAM power estimates, so both are estimates.
- The size is about twice the requirements' estimate of 50,000 placed
  cells, at K = 6, the smallest value that the architecture accepts
  (`runs/001_sizing.rst`).
- The sign-off's DRC deck runs on a draw of the die's windows. The release
  draw and 23 further seeds, all passing, cover 330 of the 529 windows; the
  121 windows of the empty notch and 78 along the die's edges and beside
  the SRAMs (33 of them with logic cells, 18 with spare cells) were drawn
  by none and stay unchecked by the deck (`runs/013_release_1_2.rst`,
  Section 5).
- The placement that the spares perturbed left 999 SLVT cells (147 in
  release 1.1), 32.5 uW more leakage at SS, and 25.8 ps of clock skew
  (17.6 ps), all within their limits (`runs/012_spares.rst`, Section 3).
- No metal-only change has been made yet, so its procedure and the
  sign-off's frozen check of it are not exercised.
- Two mutants of the draws examined are known weaknesses, listed in the
  test plan (`doc/verification.rst`, Section 4): both are believed
  equivalent, but their proofs ended undecided (an update clock gate moved
  to the falling edge, an extra delta load).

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

The Vt-mix report of the released layout (run 013) begins:

    flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
    RVT          87795   85.2%    12805.2   87.6%         10.02   32.4%        136.88   44.5%
    LVT          14280   13.9%     1704.5   11.7%         11.65   37.7%        113.99   37.1%
    SLVT           999    1.0%      107.2    0.7%          9.26   29.9%         56.44   18.4%
    total       103074  100.0%    14616.8  100.0%         30.92  100.0%        307.32  100.0%

Flip-flops, clock gates, the clock tree and the 1,400 spare cells are all
RVT (15,267 cells). The leakage is read at TT (0.70 V, 25 C) and SS
(0.63 V, 100 C) without an activity file; the six SRAMs add 773 uW by their
typical view. The shares count the spares, as the sign-off does; without
them they are RVT 85.0%, LVT 14.0% and SLVT 1.0% of 101,674 cells.
`make leakage-report` splits the leakage by unit and cell class and bins
the cells by slack.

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
| `make leakage-report` | leakage by flavour, unit and cell class, and the cells binned by setup slack in each mode |
| `make equivalence-final` | proves the final netlist equal to the RTL (scan enable held at 0) |
| `make check-floorplan-final` | holds the final layout to the floorplan and every spare cell to its plan |
| `make spare-picture` | the placed layout with the spare clusters marked |
| `make drc-seeds`, `make drc-windows` | the sign-off's drc check over further draws of windows, and the union of the windows drawn |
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
  the extraction that the recovery and final stages time on, the bench and
  the project's own checks.
