# PIMC uplink PIM canceller

PIMC cancels transmit intermodulation and leakage on two receive branches of
an FDD radio front end. It models the interference from two transmit branches
with third-, fifth- and seventh-order memory-polynomial bases over four taps,
subtracts six weighted bases from every receive sample of each branch, and
adapts the weights by gated NLMS under a residual-spectrum selector and a
divergence monitor that freezes adaptation and restores a checkpoint. It is
one flat ASAP7 hard macro (top module `pimc`) with six SRAM macros, for a
1.10592 GHz core clock at SS and a 245.76 MHz register port.

![Routed layout](runs/020_route.png)

The picture is the routed layout of release 2.0 (run 020): an L-shaped
outline of 204.12 um whose northeast quarter is left to the neighbouring
DPD block's SRAMs, with the six SRAMs at the outer edges and at the notch
corner. It carries 94 clusters of spare cells for metal-only changes.

## Targets and measured results

Every figure below comes from run 021, the release run of version 2.0
(record `runs/021_release_2_0.rst`), made by `make signoff
SIGNOFF_ARGS=--release` and `make views` from a clean checkout of commit
437d019. Closure run 020 (`runs/020_closure.rst`) gave the same figures and
the same final DEF. Bench figures come from the sign-off's bench check in
the same run. The release 1.3 column is run 017's
(`runs/017_release_1_3.rst`).

| Target | Required | Release 2.0 (run 021) | Release 1.3 (run 017) |
|---|---|---|---|
| Core clock, setup at SS | 904.224 ps, WNS >= 0 in every mode | +10.0 ps (func), +7,537.9 ps (shift) | +10.3 ps, +7,478.2 ps |
| Hold at SS and FF | >= 0 in every mode | +17.5 ps (FF), +49.7 ps (SS) | +18.0 ps, +47.1 ps |
| Register port clock | 245.76 MHz, asynchronous | met; crossings check passes | met |
| Scan shift mode | 100 MHz | met in the sign-off's shift mode | met |
| Throughput | one sample per branch every 9 cycles | 9 cycles | 9 cycles |
| Latency, receive accept to residual | <= 21 cycles | 16 cycles | 16 cycles |
| Divergence freeze | <= 8 cycles after the crossing residual | 2 cycles (to the frozen flag at the port) | 2 cycles |
| Coefficient loop | add, saturate and freeze select in one cycle | one cycle, met in the sign-off's timing | one cycle |
| Die area | <= 41,665 um2 (release 2.0) | 41,665 um2, box 204.12 um, L of 31,249 um2 | 49,018 um2, box 221.40 um |
| Utilization | 53% starting figure | 57.7% of the L's core at synthesis, 59.3% placed, 61.3% final | 54.2% placed, 56.1% final |
| Cells | about 50,000 placed (estimate) | 81,862 synthesized, 93,350 placed (1,316 spares), 13,142 um2 | 90,659, 103,074, 14,617 um2 |
| Vt mix by cell count | SLVT <= 28%, RVT >= 30% | SLVT 0.4%, RVT 86.3% | SLVT 1.0%, RVT 85.2% |
| Standard-cell leakage at SS, 100 C | <= 511 uW | 240.2 uW | 307.3 uW |
| Signal layers | M1 to M7; M8, M9 power | routed on M1 to M7, grid to M9 | same |
| Static IR drop | <= 2% per rail | 1.25% (8.8 mV), an estimate (typical-only SRAM views) | 1.45% |
| Power, workload at TT | no higher than 72.07 mW | 70.26 mW, an estimate | 71.82 mW |
| Clock slew | <= 60 ps at each corner | 56.0 ps at SS, 22.1 ps at TT | 54.5 ps, 22.7 ps |
| Clock skew, clk at SS | reported | 32.6 ps | 38.2 ps |
| Notch | nothing of the block in it | GDS and LEF checks pass | pass |
| Scan | full scan | 8 chains: 6 x 1,597 and 1 x 1,593 clk flops, 83 reg_clk flops; shift simulation passes | 6 x 1,813, 1,815, 83 |
| Reset | no control output unknown after reset | four-state check passes on RTL and final netlist | passes |
| Spare cells | within 15 um of any logic cell, at most 2% of the cell area | 94 clusters, 1,316 cells, 167.2 um2 (1.3%); farthest logic cell 12.61 um | 100, 1,400, 12.78 um |
| Bench coverage and mutants | sign-off bars | 100% lines, 99.8% branches; mutants 28 of 30, 20 of 20 in control logic (12 runs) | 29 of 30, 20 of 20 (11 runs) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, 29 passed (record check included), every own check passing | SIGNOFF PASS |

The leakage is read as the Vt-mix report reads it (`make vt-report`),
without an activity file. Power and IR drop rest on the SRAMs' typical-only
views and on the requirements' SRAM power estimates, so both are estimates.

## Status

**Release 2.0**, commit 437d019, is the released version (release notes:
`doc/release_notes.rst`; run 021, record `runs/021_release_2_0.rst`). It
keeps release 1.3's function, bit-exact at every port and register, in an
L of 85% of release 1.3's area (41,665 um2), with every figure that release
1.3 met held. Its abstract changes, so it is not a drop-in for 1.x; the pin
sides and order stay. Its final DEF's digest is in `eco/base.sha256`.

Release 2.0 folded release 1.3's metal change into the RTL (commit c6adb65),
locked the testbench, recovered 10.2% of the cell area in the RTL (run 018
gives the breakdown, run 019 the changes and the trials that fixed the
outline), closed at the smaller outline in run 020 and was released by run
021 from a fresh clone. The patch stage and the checks
that learned used spares stay for a metal change on 2.0's base, and run only
when `eco/` holds a patch table.

Releases are rebuilt by checking out their commit into a clean folder,
linking `build/` to an empty folder, and running `THREADS=8 make signoff
SIGNOFF_ARGS=--release` and then `THREADS=8 make views`. The lock of
releases 1.0 to 1.3 held only their limits file, so a 1.x release is
rebuilt beside the sign-off's lock folder holding only its own commit's
`signoff/pimc.limits.toml`. Release 2.0 is commit 437d019 (run
021), release 1.3 commit 2a7a648 (run
017; its views are those of the patched layout, and `make views
LAYOUT_STAGE=final` writes those of the base), release 1.2 commit 91e8113
(run 013), release 1.1 commit 9c6457b (run 010), release 1.0 commit e5d4ef3
(run 007).

Open and known limits:

- No row is pending in `signoff/pending`.
- The sign-off's DRC deck runs on a draw of the die's windows: the release
  draw and the seeds of release 1.3 (2 to 23 and 31), all passing, cover 285
  of release 2.0's 441 windows, and 16 undrawn windows hold logic cells
  (`runs/021_release_2_0.rst`, Section 6).
- The size is about twice the requirements' estimate of 50,000 placed
  cells, at K = 6, the smallest value that the architecture accepts
  (`runs/001_sizing.rst`), also after release 2.0's recovery.
- The lane and bank, basis generator, sum and NLMS changes of release 2.0
  change unit ports or internal cycles, so no unit proof covers them; the
  locked testbench, coverage and mutants do. The selector, spectrum and
  monitor changes are proved equal to release 1.3 in reset mode (test plan,
  Section 5).
- Two mutants of the default draw survive the sign-off's count: one proved
  equivalent (the coefficient add's saturation compare), and one
  (`read_pending` of a checkpoint SRAM wrapper held at 1) proved equivalent
  in the context of the slot engine and monitor by `make formal` (a property
  by ABC's PDR and a miter by ABC's dprove, test plan, Section 4). The
  sign-off's own analysis of it does not finish, so its count stays 28 of
  30.
- On the release 2.1 RTL, `make formal` shows that survivor 102 of the
  default draw (`update_window` of a lane held at 1) changes no output of
  the lane, sum and NLMS control, by a property on the lane's multiplier
  pipeline rather than an output miter, and proves the NLMS control equal
  to release 2.0's from reset (test plan, Section 4). The proofs take the
  kit's clock gate as a clock enable.

## Hand-off views

`make views` writes every view into `build/views/` from the layout that
`LAYOUT_STAGE` names, by default the final one (`build/flow/final/`):
the GDS, the LEF abstract, Liberty timing models at SS, TT and FF, the final
netlist with scan and a simulation netlist without physical-only cells, one
SPEF that serves every sign-off corner (the kit has one set of extraction
rules), the standalone SDC of the functional and shift modes, and the
Vt-mix report. The integration notes (`doc/integration.rst`) list each file
with its source, and give the pins, supply straps, insertion delays, port
budgets, resets and scan rules. `make views` empties `build/views/` first,
but not `build/views_timing/`, where `make views-timing` writes its report.

The Vt-mix report of the release 2.0 layout (run 020) begins:

    flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
    RVT          80527   86.3%    11640.4   88.6%          8.96   39.9%        121.06   50.4%
    LVT          12427   13.3%     1463.1   11.1%          9.87   43.9%         96.72   40.3%
    SLVT           396    0.4%       38.9    0.3%          3.65   16.2%         22.45    9.3%
    total        93350  100.0%    13142.4  100.0%         22.49  100.0%        240.23  100.0%

Flip-flops, clock gates, the clock tree and the 1,316 spare cells are all
RVT (13,562 cells). The leakage is read at TT (0.70 V, 25 C) and SS
(0.63 V, 100 C) without an activity file; the six SRAMs add 773 uW by their
typical view. `make leakage-report` splits the leakage by unit and cell
class and bins the cells by slack.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, test plan, plan review, integration notes (reStructuredText) |
| `rtl/`, `sim/` | the RTL, one module per file, and the SRAM simulation models |
| `model/` | the bit-exact Python model, its tests and the generator of `tests/cases/` |
| `tb/` | the top-level testbench, the four-state reset check, the scan shift check and the activity wrapper of the power report |
| `constraints/` | SDC of the functional and shift modes |
| `flow/`, `scripts/` | the Tcl flow by stage and the project's own checks |
| `formal/` | the proof units of `make formal` and its clock gate model |
| `tools/` | everything tied to the synthesis, layout, simulation and equivalence tools, with their versions |
| `eco/` | the digest of the base DEF, and the patch tables of a metal-only change when one is made (release 1.3's stay in commit 2a7a648) |
| `signoff/` | sign-off configurations of the design and of a metal-only change, and the locked limits |
| `runs/` | run table, run records, pictures and the recorded sign-off figures |

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, bench, coverage and mutants, the proofs of `make formal`, the flow through placement, the clock gates' reset proof, equivalence, the early sign-off, the floorplan check and the fail targets of the own checks, the patch script's among them |
| `make signoff` | rebuilds the design from a clean checkout to GDS and signs off its final layout with the project's own checks, the whole sign-off, the views, the timing from the views and the insertion report; shows the base digest check failing on a moved DEF; where `eco/` holds a patch table, signs off the change as a second pass |
| `make patch` | a metal-only change's layout in `build/flow/patch/` (only with a patch table in `eco/`): base digest check, spare rewiring, routing of the touched nets, timing, GDS and the list of masks changed |
| `make eco-src`, `make eco-synth` | the copy of RTL, model and bench under `build/eco/src` with the patches of `eco/` applied, and its synthesis |
| `make views` | every hand-off view into `build/views/`, from the layout that `LAYOUT_STAGE` names (`final` by default, `patch` where `eco/` holds a patch table) |
| `make check-abstract-match` | compares the abstract in `build/views/` with release 2.0's table (`tests/cases/abstract_2_0.tsv`): size, outline, pins, supply straps and obstructions |
| `make views-timing` | times that layout from the views alone, beside the sign-off's slacks |
| `make vt-report` | the Vt-mix report of that layout |
| `make leakage-report` | leakage by flavour, unit and cell class, and the cells binned by setup slack in each mode |
| `make equivalence-final` | proves that layout's netlist equal to its RTL (scan enable held at 0) |
| `make check-floorplan-final` | holds that layout to the floorplan, every used spare to the patch table and every other spare to its plan and ties |
| `make spare-picture`, `make patch-picture` | the placed layout with the spare clusters marked, and the patched layout with the used spares and touched nets |
| `make drc-seeds`, `make drc-windows` | the sign-off's drc check over further draws of windows, and the union of the windows drawn |
| `make power-report` | the workload power of a sign-off run (`POWER_SIGNOFF`, the sign-off output folder by default) on its layout, by unit and kind, with the load rate of every unit's registers, the open rate of its clock gates and the operators' idle toggles from the RTL workload run, and the gap to the 65.0 mW goal (`build/power/power_report.rpt`) |
| `make power-place` | the workload power estimate of the placed layout at TT, from the workload run on the placed netlist and parasitics estimated from placement, by group, unit and kind (`build/power/place/power_place_table.rpt`) |
| `make check-gate-reset` | proves every clock gate of the synthesized netlist (`GATE_NETLIST`) enabled while the core reset is asserted, the basis bank's gate excepted (specification, Section 12.2) |
| `make area-report` | the synthesized area of every unit, split into flip-flops, adders, multipliers, multiplexers and the rest |
| `make formal` | the proofs on the monitor's SRAM read word (property and mutant miter), the lane's update window (property) and the NLMS control against release 2.0 (miter), with their bad inputs, in `build/formal/` |
| `make unit-equivalence UNIT=name [BASE=commit] [UNIT_MODE=reset]` | proves one unit's RTL equal to its version at a base commit (release 2.0, 437d019, by default), from a few ticks on or from the end of a reset |
| `python3 model/gen_cases.py` | regenerates the bench programs and expected results; those of the locked bench must come out unchanged |

The flow runs at a fixed thread count (`THREADS`, 8 by default), at which it
repeats exactly. CI runs `.ci/run`, which calls the test command:

    make ci

## Tools needed

- `signoff`, the sign-off command installed on the machine, which judges
  every check of the block. Only its SIGNOFF PASS signs the block off.
- The synthesis, place-and-route, simulation and equivalence tools that
  `tools/README.rst` names, with their versions and the step each runs.
- Yosys (0.69, with its built-in read_slang), SymbiYosys (0.68) with ABC's PDR
  and Z3 (4.13), and Yosys's ABC for `make formal`. Yosys's SAT solver proves
  the clock gates' enables in `make check-gate-reset`.
- OpenROAD, KLayout, Verilator and Python 3.11 for pictures, the GDS merge,
  the extraction that the recovery and final stages time on, the bench and
  the project's own checks.
