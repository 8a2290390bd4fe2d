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

The picture is the base layout of the released block (release 1.2, the
layout of runs 012 and 013, whose base layers release 1.3 keeps): an
L-shaped outline of 221.40 um whose northeast quarter is left to the
neighbouring DPD block's SRAMs, with the six SRAMs at the outer edges and
at the notch corner. It carries 100 clusters of spare cells for metal-only
changes (`runs/012_spares_placement.png` marks them). Release 1.3 made its
saturation flag from 20 of them (`runs/014_patch.png` marks those and the
nets that the change touched).

## Targets and measured results

Every figure below comes from run 017, the release run of version 1.3
(record `runs/017_release_1_3.rst`), made by `make signoff
SIGNOFF_ARGS=--release` and `make views` from a clean checkout of commit
2a7a648, from the sign-off of the change (`signoff/pimc_patch.toml`) unless
the row says otherwise. Bench figures come from the sign-off's bench check
in the same run. Closure run 014 (`runs/014_eco.rst`) gave the same figures,
and the sign-off of the base in run 017 repeated release 1.2's (run 013).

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
| Scan | full scan | 8 chains: 6 x 1,813 and 1 x 1,815 clk flops, 83 reg_clk flops; shift simulation passes |
| Reset | no control output unknown after reset | four-state check passes on RTL and final netlist |
| Spare cells | gates and flip-flops within 15 um of any logic cell, at most 2% of the cell area | 100 clusters, 1,400 cells (200 SDFHx1), 177.9 um2 (1.2%); farthest logic cell 12.78 um; 1,380 left after release 1.3 |
| Metal-only change (release 1.3) | spares only, base layers kept, frozen check passing | 20 spares used (2 SDFHx1, 1 BUFx2, 4 INVx1, 6 NAND2x1, 4 NOR2x1, 3 OAI22x1); masks M1 to M7 and V1 to V6 changed, M8, M9 and V7 to V9 kept; frozen check: 0 cells added, removed, resized or moved, 51 nets rerouted |
| Residual saturation flag | sticky, write 1 to clear, tested in the bench, proved in the netlist | `sticky`, `resets` and `swap` runs; patched netlist EQUIVALENT to the patched RTL (own check) and the sign-off's equiv and rtl checks pass |
| Size | about 50,000 placed cells (estimate) | 103,074 placed at K = 6 (1,400 of them spares), about twice the estimate |
| Bench coverage and mutants | sign-off bars | 100% lines, 99.8% branches; mutants 29 of 30, 20 of 20 in control logic (11 runs) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars of the base (release 1.2, 29 passed, as before) and of the change (30 passed, frozen check included) in run 017 |

The leakage is read as the Vt-mix report reads it (`make vt-report`),
without an activity file; the sign-off's own leakage at TT with the
workload's activity (`leakage_power_mw`) is 0.810 mW, SRAMs included
(0.803 mW in release 1.1).

## Status

**Release 1.3**, commit 2a7a648, is the released version (release notes:
`doc/release_notes.rst`; run 017, record `runs/017_release_1_3.rst`). It
adds one sticky, write-1-to-clear flag per branch, `BR_STATUS` bit 6,
residual saturated (specification, Section 8.5), made from 20 spare cells
in metal alone on release 1.2's base layers.

Release run 017 rebuilt release 1.2's base, whose final DEF matched the
digest in `eco/base.sha256`, and signed it off as before (SIGNOFF PASS, 29
passed, every recorded figure unchanged), saw the digest check fail on a
moved DEF, applied the release 1.3 patch and signed off the change under
the release bars (SIGNOFF PASS, 30 passed, the frozen check passing against
the base with no cell added, removed, resized or moved). Every own check of
`make signoff` passed on both layouts, and `make views` wrote the views of
the patched layout. The integration notes (Section 7) tell how the change
was made and how a further one is added; the change's closure record is
`runs/014_eco.rst`.

Release 2.0, the same function in an outline of at most 85% of release
1.3's, is in work. Its first step folded release 1.3's change into the RTL
(commit c6adb65): the RTL, model and bench patches of `eco/` are applied to
the tree and have left `eco/`, the testbench, its case programs and the
limits with the outline goal (`die_area_um2` at most 41,665 um2) are locked,
and `make signoff` is one pass on the final layout. The patch stage and the
checks that learned used spares stay for a metal change on the next base,
and run only when `eco/` holds a patch table.

Releases are rebuilt by checking out their commit into a clean folder,
linking `build/` to an empty folder, and running `THREADS=8 make signoff
SIGNOFF_ARGS=--release` and then `THREADS=8 make views`. The lock of
releases 1.0 to 1.3 held only their limits file, so a 1.x release is
rebuilt beside a lock folder (`../shared/lock`) that holds only its own
commit's `signoff/pimc.limits.toml`. Release 1.3 is commit 2a7a648 (run 017; the views are those of the
patched layout, and `make views LAYOUT_STAGE=final` writes those of the
base), release 1.2 commit 91e8113 (run 013, final DEF digest in
`eco/base.sha256`), release 1.1 commit 9c6457b (run 010, record
`runs/010_release_1_1.rst`), release 1.0 commit e5d4ef3 (run 007, record
`runs/007_release_1_0.rst`). At commit 2a7a648 and later, `make
signoff-layout LAYOUT_STAGE=final` rebuilds and signs off release 1.2's
base alone.

Open and known limits:

- No row is pending in `signoff/pending`.
- Power (71.8 mW) and the IR drop rest on the SRAMs' typical-only views and
  on the requirements' SRAM power estimates, so both are estimates.
- The size is about twice the requirements' estimate of 50,000 placed
  cells, at K = 6, the smallest value that the architecture accepts
  (`runs/001_sizing.rst`).
- The change moved M5 to M7 on seven existing nets whose branches found M2
  to M4 full near the spares; three ways of keeping those masks were tried
  and none is used (`runs/014_eco.rst`, Section 4).
- The sign-off's DRC deck runs on a draw of the die's windows; the further
  seeds on the patched layout cover 330 of 529 windows; 33 undrawn windows
  hold logic cells, 3 of them wiring of the change (`runs/014_eco.rst`,
  Section 9).
- The placement that the spares perturbed left 999 SLVT cells (147 in
  release 1.1), 32.5 uW more leakage at SS, and 25.8 ps of clock skew
  (17.6 ps), all within their limits (`runs/012_spares.rst`, Section 3).
- No mutant of the examined draws lands in the new flag's logic; its lines
  and branches are covered in full, and mutants planted there by hand were
  caught. Two mutants of the draws examined are known weaknesses, listed in
  the test plan (`doc/verification.rst`, Section 4): both are believed
  equivalent, but their proofs ended undecided.

## Hand-off views

`make views` writes every view into `build/views/` from the layout that
`LAYOUT_STAGE` names, by default the patched one of release 1.3
(`build/flow/patch/`):
the GDS, the LEF abstract, Liberty timing models at SS, TT and FF, the final
netlist with scan and a simulation netlist without physical-only cells, one
SPEF that serves every sign-off corner (the kit has one set of extraction
rules), the standalone SDC of the functional and shift modes, and the
Vt-mix report. The integration notes (`doc/integration.rst`) list each file
with its source, and give the pins, supply straps, insertion delays, port
budgets, resets and scan rules. `make views` empties `build/views/` first,
but not `build/views_timing/`, where `make views-timing` writes its report.

The Vt-mix report of the release 1.3 layout (run 017) begins; it differs from release 1.2's by at most 0.02 uW a row:

    flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
    RVT          87795   85.2%    12805.2   87.6%         10.02   32.4%        136.89   44.5%
    LVT          14280   13.9%     1704.5   11.7%         11.65   37.7%        113.99   37.1%
    SLVT           999    1.0%      107.2    0.7%          9.25   29.9%         56.42   18.4%
    total       103074  100.0%    14616.8  100.0%         30.92  100.0%        307.30  100.0%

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
| `eco/` | the digest of the base DEF, and the patch tables of a metal-only change when one is made (release 1.3's stay in commit 2a7a648) |
| `signoff/` | sign-off configurations of the base and the change, and locked limits |
| `runs/` | run table, run records, pictures and the recorded sign-off figures |

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants, the flow through placement, equivalence, the early sign-off, the floorplan check and the fail targets of the own checks, the patch script's among them |
| `make signoff` | rebuilds the design from a clean checkout to GDS and signs off its final layout with the project's own checks, the whole sign-off, the views, the timing from the views and the insertion report; shows the base digest check failing on a moved DEF; where `eco/` holds a patch table, signs off the change as a second pass |
| `make patch` | a metal-only change's layout in `build/flow/patch/` (only with a patch table in `eco/`): base digest check, spare rewiring, routing of the touched nets, timing, GDS and the list of masks changed |
| `make eco-src`, `make eco-synth` | the copy of RTL, model and bench under `build/eco/src` with the patches of `eco/` applied, and its synthesis |
| `make views` | every hand-off view into `build/views/`, from the layout that `LAYOUT_STAGE` names (`final` by default, `patch` where `eco/` holds a patch table) |
| `make views-timing` | times that layout from the views alone, beside the sign-off's slacks |
| `make vt-report` | the Vt-mix report of that layout |
| `make leakage-report` | leakage by flavour, unit and cell class, and the cells binned by setup slack in each mode |
| `make equivalence-final` | proves that layout's netlist equal to its RTL (scan enable held at 0) |
| `make check-floorplan-final` | holds that layout to the floorplan, every used spare to the patch table and every other spare to its plan and ties |
| `make spare-picture`, `make patch-picture` | the placed layout with the spare clusters marked, and the patched layout with the used spares and touched nets |
| `make drc-seeds`, `make drc-windows` | the sign-off's drc check over further draws of windows, and the union of the windows drawn |
| `python3 model/gen_cases.py` | regenerates the bench programs and expected results; those of the locked bench must come out unchanged |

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
