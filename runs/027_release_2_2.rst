.. ---------------------------------------------------------------------------
.. 027_release_2_2.rst : release run of version 2.2
.. ---------------------------------------------------------------------------

Run 027: release 2.2
====================

Run 027 made release 2.2 from commit e997048, which holds the mended RTL,
the testbench with the tests of the six rules, the clock tree's 45 ps sink
slew aim and the recorded figures of closure run 026. It cloned the commit
into a clean folder in the project's folder, beside the sign-off's lock
folder, linked ``build/`` to an empty folder, and ran in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_ARGS=--release
   THREADS=8 make views

Both ended with exit 0 (06:52 to 07:49). The first built the design to GDS, ran every own check, signed the
final layout off under the release bars, timed the views, compared the
insertion delay with release 2.0's, wrote the power report and saw the base
digest check fail on a moved DEF, as it must. The second wrote every
hand-off view.

1 Verdict
---------

.. code-block:: text

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: power_mw=60.889 setup_slack_ns=0.010046 hold_slack_ns=0.017782 synth_cells=80259
            cell_area_um2=13447 wire_length_um=6.4211e+05 die_area_um2=41665

The record check compared every figure of ``runs/signoff.csv`` (run 026).
Every figure of the run's report equals that of run 026's second pass, the
simulation time of the RTL check aside.

The final DEF's digest is

.. code-block:: text

   b27b5e8534446c4147f213016919dc441cff2cfa4e1939740ed12cea67042964  build/flow/final/pimc.def

the same as that of closure run 026's second pass in the project's own
build folder, and the one in ``eco/base.sha256``. The picture
``runs/027_route.png`` was drawn from that DEF (``make pictures
PICTURE_STAGE=final PICTURE_PIXELS=480``).

2 Notes of the sign-off
-----------------------

Every ``note:`` line of the run, with what it leaves out:

* coverage: 12 points in constant functions or in code that constants
  switch off are not counted.
* mutants: survivors 13, 18 and 103, settled as the test plan, Section 4
  gives (a proof, and two cases of ``make formal``).
* equiv and rtl: compared with ``scan_en`` = 0 only, the scan outputs not
  compared; the RTL check rests 531 of 35,265 compare points on 20,000
  random cycles (lane gradient bits and the monitor's coefficient check).
* crossings: ``scan_en`` and ``scan_in`` taken as 0 and the shift mode not
  searched; an input timed against a clock is taken as synchronous; Gray
  coding, pulse widths and data stability are left to the bench.
* routing: nets with a non-default rule held to the LEF's spacing only.
* power: activity from a run without cell delays, so no glitch power; the
  SRAMs' power is only their Liberty and the macro estimates, so power and
  IR drop are estimates.
* ir: static, with ideal supplies on the ten M9 pin shapes of each rail.
* drc: the SRAMs are black boxes taken as their LEF pins; the deck ran on
  89 of the die's 441 windows; 50,491 markers in 14 rules that stock blocks
  break too are not judged.
* lvs: the SRAMs are black boxes; the kit has no LVS deck, so the GDS's
  metal and vias were traced to the cells' pins and no device was
  extracted.
* corners: one set of RC rules serves the slow and the fast corner.
* slack: paths that touch the SRAMs are estimates (typical-only views).
* electrical: neither Liberty nor the SDC limits fanout.
* constrained: ``reg_rst_n``, ``rst_n`` and ``scan_en`` are timed by
  ``set_max_delay`` alone, with no port budget.

3 Figures against release 2.1
-----------------------------

The release notes (Section 1) and the README give the figures beside
release 2.1's. Power is 60.889 mW on the workload (macros
40.670 mW), 4.111 mW under the goal. By kind, in mW: clock tree 5.190,
clock gates 0.165, flip-flops behind a gate 4.446, flip-flops on ``clk``
2.032, multipliers 4.117, adders 2.534, multiplexers 0.831, rest 0.878. The
hold repair added 7,944 buffers (7,499 in release 2.1).

Every own check of ``make signoff`` passed:

.. code-block:: text

   check_gate_reset: PASS, 205 clock gates enabled whenever u_rst_sync.stage2$_DFF_P_ holds the reset, 1 excepted
   clock_report: every clock within 60.0 ps of skew and 60.0 ps of slew at its sinks
   check_abstract_match: PASS, size, outline, every pin, strap and obstruction as in the table
   equivalence: EQUIVALENT, 1305 compare points
   SCAN PASS: 8 chains, lengths 1635 1635 1635 1635 1635 1635 1629 87
   XCHECK PASS (RTL and final netlist)
   views_timing: 12 of 12 rows compared with the sign-off run
   insertion_compare: PASS, the mean clk insertion is within 10 ps at every corner
   base-digest-fails: digest_moved failed, as it must

4 Further DRC draws
-------------------

The sign-off's drc check then ran with seeds 2 to 7 on the same final DEF
(b27b5e85...), in the release folder, up to six at a time with two cores
each, 26 to 29 minutes each. Every draw passed. ``make drc-windows
DRC_PRUNE=1`` gave the union of the release draw and seeds 2 to 5 and 7:

=====================================  =====  =======  ====  =====
Runs                                   drc    Windows  New   Union
=====================================  =====  =======  ====  =====
the release draw (run 027)             pass   89       89    89
seed 2                                 pass   88       51    140
seed 3                                 pass   88       39    179
seed 4                                 pass   88       26    205
seed 5                                 pass   89       20    225
seed 7                                 pass   88       12    237
=====================================  =====  =======  ====  =====

The union script stopped on seed 6, whose check passed: one of its 89
clips (``window87.gds``) holds a strip of cells from 134.2 to 137.6 um in
x beside an SRAM, across the window boundary at 136.08 um, so the script
cannot name its window, and it fails as it must on such a clip. Seed 6 is
therefore left out of the union. The six draws counted cover 237 of the
441 windows; of the 204 left, 100 lie in the notch, 48 hold an SRAM and
fill or taps at most, 3 fill and taps only, and 53 hold logic cells.

5 Not run
---------

* DRC seeds 8 to 23 and 31 were not run on this layout, and seed 6's
  windows are not in the union (Section 4).
* No draw of mutants other than the default one ran on release 2.2.
* As in releases 2.0 and 2.1: no silicon or chip-level timing, no LVS
  against transistor-level cell netlists, no antenna check, no dynamic IR
  drop or electromigration analysis and no ATPG.
