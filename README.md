# PIMC uplink PIM canceller

PIMC cancels transmit intermodulation and leakage on two receive branches of
an FDD radio front end. It models the interference from two transmit branches
with third-, fifth- and seventh-order memory-polynomial bases over four taps,
subtracts six weighted bases from every receive sample of each branch, and
adapts the weights by gated NLMS under a residual-spectrum selector and a
divergence monitor that freezes adaptation and restores a checkpoint. It is
one flat ASAP7 hard macro (top module `pimc`) with six SRAM macros, for a
1.10592 GHz core clock at SS and a 245.76 MHz register port.

![Routed layout](runs/009_route.png)

The picture is the released layout (release 1.1, the layout of runs 009
and 010): an L-shaped outline of 221.40 um whose northeast quarter is left
to the neighbouring DPD block's SRAMs, with the six SRAMs at the outer
edges and at the notch corner.

## Targets and measured results

Every figure below comes from run 010, the release run of version 1.1
(record `runs/010_release_1_1.rst`), made by `make signoff` under the
release bars in one go from a clean checkout of commit 9c6457b. Bench
figures come from the sign-off's bench check in the same run. The layout is
byte for byte that of run 009 (`runs/008_leakage.rst`, commit d6699f0), the
closure run that recorded `runs/signoff.csv`.

| Target | Required | Measured |
|---|---|---|
| Core clock, setup at SS | 904.224 ps, WNS >= 0 in every mode | +9.9 ps (func), +7,466.9 ps (shift) |
| Hold at SS and FF | >= 0 in every mode | +17.9 ps (FF), +52.4 ps (SS) |
| Register port clock | 245.76 MHz, asynchronous | met; crossings check passes |
| Scan shift mode | 100 MHz | met in the sign-off's shift mode |
| Throughput | one sample per branch every 9 cycles | 9 cycles |
| Latency, receive accept to residual | <= 21 cycles | 16 cycles |
| Divergence freeze | <= 8 cycles after the crossing residual | 2 cycles (to the frozen flag at the port) |
| Coefficient loop | add, saturate and freeze select in one cycle | one cycle, met in the sign-off's timing |
| Utilization | 53% starting figure | 53.7% over the L placed, 55.6% final |
| Outline | fixed at RTL freeze | 221.40 um box, die area 49,018 um2, L of 36,763 um2 |
| Vt mix by cell count | SLVT <= 28%, RVT >= 30% | SLVT 0.1%, RVT 83.6%; flip-flops and clock tree RVT |
| Standard-cell leakage at SS, 100 C | <= 511 uW (release 1.1) | 274.8 uW (24.8 uW at TT; 730.6 uW in release 1.0) |
| Signal layers | M1 to M7; M8, M9 power | routed on M1 to M7, grid to M9 |
| Static IR drop | <= 2% per rail | 1.45% (10.2 mV), an estimate (typical-only SRAM views) |
| Power, workload at TT | no higher than release 1.0 (72.07 mW) | 71.74 mW, an estimate |
| Clock slew at the typical corner | <= 60 ps | 22.4 ps |
| Notch | nothing of the block in it | GDS and LEF checks pass |
| Scan | full scan | 8 chains: 7 x 1,813 clk flops, 83 reg_clk flops; shift simulation passes |
| Reset | no control output unknown after reset | four-state check passes on RTL and final netlist |
| Size | about 50,000 placed cells (estimate) | 101,123 placed at K = 6, about twice the estimate |
| Bench coverage and mutants | sign-off bars | 100% lines, 99.8% branches; mutants 29 of 30, 20 of 20 in control logic |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

The leakage is read as the Vt-mix report reads it (`make vt-report`),
without an activity file; the sign-off's own leakage at TT with the
workload's activity (`leakage_power_mw`) is 0.803 mW, SRAMs included
(0.886 mW in release 1.0).

## Status

**Release 1.1**, commit 9c6457b (release notes: `doc/release_notes.rst`)

Signed off by run 010 (commit 9c6457b): SIGNOFF PASS under the release
bars, with 29 checks passed, the rest not applicable with the command's
reasons, nothing open, the record within 2% of run 009's figures, and every
own check of `make signoff` passing in the same run (scan shift, four-state
reset, Vt mix, floorplan, clock report, abstract and GDS notch, leakage
report, equivalence of the final netlist). Release 1.1 keeps the RTL, bench and
constraints of 1.0. Its layout spends less on leakage: SLVT stays barred
after the clock tree, and a recovery stage on the routed design moves cells
to slower flavours where the slack of both modes allows
(`runs/008_leakage.rst`). The RTL is frozen at commit
2fbe6c8, with one change after the freeze (commit 719fb78, registering the
FFT beat) that run 003's timing report called for.

Release 1.0 (commit e5d4ef3, run 007) is rebuilt by checking out that
commit into a clean folder beside the locked limits, linking `build/` to an
empty folder, and running `THREADS=8 make signoff SIGNOFF_ARGS=--release`
and then `THREADS=8 make views`; its record is `runs/007_release_1_0.rst`.

Open and known limits:

- No row is pending in `signoff/pending`.
- Power (71.7 mW) and the IR drop rest on the SRAMs' typical-only views and
  on the requirements' SRAM power estimates, so both are estimates.
- The size is about twice the requirements' estimate of 50,000 placed
  cells, at K = 6, the smallest value that the architecture accepts
  (`runs/001_sizing.rst`).
- The sign-off's DRC deck runs on a draw of the die's windows. The release
  draw and 23 further seeds, all passing, cover 327 of the 529 windows; the
  121 windows of the empty notch and 81 along the die's edges and beside
  the SRAMs (29 of them with logic cells) were drawn by none and stay
  unchecked by the deck (`runs/010_release_1_1.rst`, Section 5).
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

The Vt-mix report of the released layout (run 010) begins:

    flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
    RVT          84520   83.6%    12433.2   86.3%          9.72   39.2%        133.33   48.5%
    LVT          16456   16.3%     1964.6   13.6%         13.45   54.2%        131.64   47.9%
    SLVT           147    0.1%       14.7    0.1%          1.63    6.6%          9.83    3.6%
    total       101123  100.0%    14412.5  100.0%         24.80  100.0%        274.80  100.0%

Flip-flops, clock gates and the clock tree are all RVT (13,800 cells). The
leakage is read at TT (0.70 V, 25 C) and SS (0.63 V, 100 C) without an
activity file; the six SRAMs add 773 uW by their typical view.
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
