# PIMC uplink PIM canceller

PIMC cancels transmit intermodulation and leakage on two receive branches of
an FDD radio front end. It models the interference from two transmit branches
with third-, fifth- and seventh-order memory-polynomial bases over four taps,
subtracts six weighted bases from every receive sample of each branch, and
adapts the weights by gated NLMS under a residual-spectrum selector and a
divergence monitor that freezes adaptation and restores a checkpoint. It is
one flat ASAP7 hard macro (top module `pimc`) with six SRAM macros, for a
1.10592 GHz core clock at SS and a 245.76 MHz register port.

![Routed layout](runs/029_route.png)

The picture is the routed layout of release 2.3 (run 029): an L-shaped
outline of 204.12 um whose northeast quarter is left to the neighbouring
DPD block's SRAMs, with the six SRAMs at the outer edges and at the notch
corner. It carries 94 clusters of spare cells for metal-only changes.
Release 2.3 keeps the outline, pins and supply straps of releases 2.0 to
2.2, release 2.1's clock gating and release 2.2's port rules, and applies a
new checkpoint interval without holding the sample stream.

## Targets and measured results

Every figure of the release 2.3 column comes from run 029, the release run
of version 2.3 (record `runs/029_release_2_3.rst`), made by `make signoff
SIGNOFF_ARGS=--release` and `make views` from a clean checkout of commit
d0882cb. Bench figures come from the sign-off's bench check in the same run.
The release 2.2 column is run 027's (`runs/027_release_2_2.rst`).

| Target | Required | Release 2.3 (run 029) | Release 2.2 (run 027) |
|---|---|---|---|
| Core clock, setup at SS | 904.224 ps, WNS >= 0 in every mode | +9.8 ps (func), +7,459.4 ps (shift) | +10.0 ps, +7,411.2 ps |
| Hold at SS and FF | >= 0 in every mode | +16.6 ps (FF), +47.6 ps (SS) | +17.8 ps, +51.9 ps |
| Register port clock | 245.76 MHz, asynchronous | met; crossings check passes | met |
| Scan shift mode | 100 MHz | met in the sign-off's shift mode | met |
| Throughput | one sample per branch every 9 cycles | 9 cycles, with `CKPT_INTERVAL` written in every phase of a slot (sustained stream test) | 9 cycles (a `CKPT_INTERVAL` write held the stream for up to 17 cycles) |
| Latency, receive accept to residual | <= 21 cycles | 16 cycles | 16 cycles |
| Divergence freeze | <= 8 cycles after the crossing residual | 2 cycles (to the frozen flag at the port) | 2 cycles |
| Coefficient loop | add, saturate and freeze select in one cycle | one cycle, met in the sign-off's timing | one cycle |
| Power, workload at TT | <= 65.0 mW | 60.14 mW, an estimate | 60.89 mW |
| Macro power in that figure | not below release 2.0's (40.675 mW) | 40.676 mW (SRAM clock-edge power 17.868 mW, as in 2.0 to 2.2) | 40.670 mW |
| Die area | <= 41,665 um2 | 41,665 um2, release 2.0's outline, pins and straps (abstract check passes) | 41,665 um2 |
| Utilization | 53% starting figure | 58.8% of the L's core placed, 61.5% final | 59.7% placed, 62.3% final |
| Cells | about 50,000 placed (estimate) | 78,415 synthesized, 92,489 placed (1,316 spares), 13,187 um2 | 80,259, 94,985, 13,447 um2 |
| Clock gating | clock gates by enable | 206 gates, 10,090 of 11,471 clk flip-flops behind a gate; every gate's enable holds the reset (205 proved, 1 listed exception) | 206 gates, 10,050 of 11,439 |
| Vt mix by cell count | SLVT <= 28%, RVT >= 30% | SLVT 0.8%, RVT 83.4% | SLVT 0.2%, RVT 82.7% |
| Standard-cell leakage at SS, 100 C | <= 511 uW | 283.1 uW | 268.1 uW |
| Signal layers | M1 to M7; M8, M9 power | routed on M1 to M7, grid to M9 | same |
| Static IR drop | <= 2% per rail | 1.20% (8.4 mV) on VDD, an estimate (typical-only SRAM views) | 1.19% |
| Clock slew | <= 60 ps at each corner | 56.4 ps at SS (the clock report fails over 60), 39.5 ps at TT | 56.0 ps, 25.4 ps |
| Clock skew, clk at SS | reported | 31.7 ps | 30.3 ps |
| Mean clk insertion, SS and FF | within 10 ps of release 2.0's (377.6, 204.7 ps) | 367.9 ps (-9.7), 205.8 ps (+1.1) | 368.9 ps, 206.8 ps |
| Notch | nothing of the block in it | GDS and LEF checks pass | pass |
| Scan | full scan | 8 chains: 6 x 1,639 and 1 x 1,637 clk flops, 87 reg_clk flops; shift simulation passes | 6 x 1,635, 1,629, 87 |
| Reset | no control output unknown after reset | four-state check passes on RTL and final netlist | passes |
| Spare cells | within 15 um of any logic cell, at most 2% of the cell area | 94 clusters, 1,316 cells, 167.2 um2 (1.3%); floorplan check passes | 94, 1,316, 1.2% |
| Bench coverage and mutants | sign-off bars | 100% lines, 99.5% branches; mutants 28 of 30, 19 of 20 in control logic (12 runs) | 100%, 99.5%; 28 of 30, 19 of 20 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars, every own check passing | SIGNOFF PASS |

Power and IR drop rest on the SRAMs' typical-only views and on the
requirements' SRAM power estimates, so both are estimates. The leakage is
read as the Vt-mix report reads it (`make vt-report`), without an activity
file.

## Status

**Release 2.3**, commit d0882cb, is the released version (release notes:
`doc/release_notes.rst`; run 029, record `runs/029_release_2_3.rst`). It
keeps release 2.2's ports, registers and fields, outline, pin layers and
positions and M9 supply straps, and its mean `clk` insertion delay is within
10 ps of release 2.0's, so the chip's floorplan and tree take it unchanged.
Its final DEF's digest is in `eco/base.sha256`.

Release 2.3 applies a new `CKPT_INTERVAL` without holding the sample
stream, so one sample per branch is accepted every nine cycles whatever the
host writes. A write with access cycle `C` is used from the first slot that
starts in `C + 21` or later, and no slot combines one interval with the
count of another (specification, Section 8.4). The test plan (Section 7)
lists the checkpoint edge test and the sustained stream test that cover the
rule. Run 028 is the closure and run 029 the release from a fresh clone.

Releases are rebuilt by checking out their commit into a clean folder,
linking `build/` to an empty folder, and running `THREADS=8 make signoff
SIGNOFF_ARGS=--release` and then `THREADS=8 make views`. Release 2.2 is
commit e997048 (run 027), rebuilt with the same locked files as release
2.3. Earlier releases are rebuilt beside the sign-off's lock folder
holding that release's own locked files: for 2.1 (commit 9feb77c, run 025)
its limits file, `tb/` and the twelve runs of release 2.0 in `tests/cases/`;
for 2.0 (commit 437d019, run 021) its limits file, `tb/` and the eleven runs
of release 1.3; for 1.x only its commit's `signoff/pimc.limits.toml`. Release 1.3 is commit 2a7a648
(run 017; its views are those of the patched layout, and `make views
LAYOUT_STAGE=final` writes those of the base), release 1.2 commit 91e8113
(run 013), release 1.1 commit 9c6457b (run 010), release 1.0 commit e5d4ef3
(run 007).

Open and known limits:

- No row is pending in `signoff/pending`.
- The sign-off's DRC deck runs on a draw of the die's windows. On release
  2.3's layout the release draw and seeds 2 to 11 ran, all passing. The
  union of all but seeds 6, 9 and 11 covers 250 of the 441 windows, and 38
  undrawn windows hold logic cells. `make drc-windows` cannot name the
  window of one clip in each of those three seeds and fails on it
  (`runs/029_release_2_3.rst`, Section 4). On release 2.1's layout the
  release draw and seeds 2 to 23 and 31 ran, all passing, and cover 283 of
  the 441 windows (`runs/025_release_2_1.rst`, Section 4).
- The mean `clk` insertion delay at SS is 9.7 ps under release 2.0's, 0.3 ps
  inside the 10 ps that the chip's tree allows.
- The sustained stream test keeps its `CKPT_INTERVAL` writes 36 cycles or
  more apart, so a write whose access cycle falls during the division of
  another is not simulated (test plan, Section 7).
- The lanes' operand loads change the lane's `product` port in cycles that
  nothing reads, so no unit proof covers them; the bench, coverage, mutants
  and a property of `make formal` do (test plan, Section 6).
- The selector and the 256x64 wrappers' read capture stay on the free
  clock; the selector's decision settings are copied at the slot start
  behind a gate of the register block.
- Of the default mutant draw, 13 is equivalent, 18 and 103 are settled by
  `make formal`, and the sign-off counts 28 of 30 and 19 of 20 (test plan,
  Section 4).
- The `reg_clk` tree has three levels, and its mean insertion delay is
  115.1 ps at SS (81.4 in release 2.1, 108.2 in 2.2); no target bounds it
  (integration notes, Section 4.2).
- The clock report holds the slew at the register and SRAM clock pins; the
  pins of the gates and tree buffers are held by the tree builder's own
  slew limits and by the sign-off's clocks check at TT.
- The size is about twice the requirements' estimate of 50,000 placed
  cells, at K = 6, the smallest value that the architecture accepts
  (`runs/001_sizing.rst`).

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

The Vt-mix report of the release 2.3 layout (run 029) begins:

    flavour      cells   share   area um2   share    leak TT uW   share    leak SS uW   share
    RVT          77109   83.4%    11292.1   85.6%          9.06   32.3%        123.20   43.5%
    LVT          14634   15.8%     1808.8   13.7%         11.86   42.3%        116.16   41.0%
    SLVT           746    0.8%       86.1    0.7%          7.12   25.4%         43.71   15.4%
    total        92489  100.0%    13187.1  100.0%         28.03  100.0%        283.07  100.0%

Flip-flops, clock gates, the clock tree and the 1,316 spare cells are all
RVT. The leakage is read at TT (0.70 V, 25 C) and SS (0.63 V, 100 C)
without an activity file; the six SRAMs add 773 uW by their typical view.
`make leakage-report` splits the leakage by unit and cell class and bins
the cells by slack.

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
| `make signoff` | rebuilds the design from a clean checkout to GDS and signs off its final layout with the project's own checks (among them the clock gates' reset term on the final netlist, the clock report's skew and slew, and the abstract against release 2.0's), the whole sign-off, the views, the timing from the views, the insertion report against release 2.0's and the power report; shows the base digest check failing on a moved DEF; where `eco/` holds a patch table, signs off the change as a second pass |
| `make patch` | a metal-only change's layout in `build/flow/patch/` (only with a patch table in `eco/`): base digest check, spare rewiring, routing of the touched nets, timing, GDS and the list of masks changed |
| `make eco-src`, `make eco-synth` | the copy of RTL, model and bench under `build/eco/src` with the patches of `eco/` applied, and its synthesis |
| `make views` | every hand-off view into `build/views/`, from the layout that `LAYOUT_STAGE` names (`final` by default, `patch` where `eco/` holds a patch table) |
| `make check-abstract-match` | compares the abstract in `build/views/` with release 2.0's table (`tests/cases/abstract_2_0.tsv`): size, outline, pins, supply straps and obstructions |
| `make views-timing` | times that layout from the views alone, beside the sign-off's slacks |
| `make insertion-report`, `make clock-report` | the mean clock insertion delay at SS and FF, which must stay within 10 ps of release 2.0's (`tests/cases/insertion_2_0.tsv`), and the skew and sink slew in every mode and corner, each at most 60 ps |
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
| `python3 model/gen_cases.py` | regenerates the bench programs and expected results of the twelve runs |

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
