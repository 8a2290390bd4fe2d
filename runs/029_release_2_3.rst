.. ---------------------------------------------------------------------------
.. 029_release_2_3.rst : release run of version 2.3
.. ---------------------------------------------------------------------------

Run 029: release 2.3
====================

Run 029 made release 2.3 from commit d0882cb, which holds the RTL that
applies a new ``CKPT_INTERVAL`` without holding the stream, the testbench
with the checkpoint edge test and the sustained stream test, and the
recorded figures of closure run 028. It cloned the commit into a clean
folder in the project's folder, beside the sign-off's lock folder, linked
``build/`` to an empty folder, and ran in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_ARGS=--release
   THREADS=8 make views

Both ended with exit 0 (12:27 to 13:25). The first built the design to
GDS, ran every own check, signed the final layout off under the release
bars, timed the views, compared the insertion delay with release 2.0's,
wrote the power report and saw the base digest check fail on a moved DEF,
as it must. The second wrote every hand-off view.

1 Verdict
---------

.. code-block:: text

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: power_mw=60.137 setup_slack_ns=0.009807 hold_slack_ns=0.016584 synth_cells=78415
            cell_area_um2=13187 wire_length_um=6.3991e+05 die_area_um2=41665

The record check compared every figure of ``runs/signoff.csv`` (run 028).
Every one of the report's 100 figures equals that of run 028, the
simulation time of the RTL check aside (5.73 s against 5.50 s).

The final DEF's digest is

.. code-block:: text

   e68f2df65fc6a12f8204987d4cb2f54a53b8fb50ed5d781f48f45d13ac63ab29  build/flow/final/pimc.def

the same as that of closure run 028 in the project's own build folder, and
the one in ``eco/base.sha256``. The two GDS files differ in their digests
and were not compared further. The picture ``runs/029_route.png`` was drawn
from that DEF in the project's own build folder (``make pictures
PICTURE_STAGE=final PICTURE_PIXELS=480``).

2 Notes of the sign-off
-----------------------

Every ``note:`` line of the run, with what it leaves out:

* coverage: 12 points in constant functions or in code that constants
  switch off are not counted.
* mutants: survivors 13, 18 and 103, settled as the test plan, Section 4
  gives (a proof, and two cases of ``make formal``).
* equiv and rtl: compared with ``scan_en`` = 0 only, the scan outputs not
  compared; the RTL check rests 527 of 35,361 compare points on 20,000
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
  89 of the die's 441 windows; 48,796 markers in 15 rules that stock blocks
  break too are not judged (50,491 in 14 rules in release 2.2).
* lvs: the SRAMs are black boxes; the kit has no LVS deck, so the GDS's
  metal and vias were traced to the cells' pins and no device was
  extracted.
* corners: one set of RC rules serves the slow and the fast corner.
* slack: paths that touch the SRAMs are estimates (typical-only views).
* electrical: neither Liberty nor the SDC limits fanout.
* constrained: ``reg_rst_n``, ``rst_n`` and ``scan_en`` are timed by
  ``set_max_delay`` alone, with no port budget.

3 Figures against release 2.2
-----------------------------

The release notes (Section 1) and the README give the figures beside
release 2.2's. Power is 60.137 mW on the workload (macros 40.676 mW), 4.863
mW under the goal. By kind, in mW: clock tree 4.653, clock gates 0.164,
flip-flops behind a gate 4.434, flip-flops on ``clk`` 2.008, multipliers
4.060, adders 2.487, multiplexers 0.839. The hold repair added 5,721
buffers (7,944 in release 2.2).

Every own check of ``make signoff`` passed:

.. code-block:: text

   check_gate_reset: PASS, 205 clock gates enabled whenever u_rst_sync.stage2$_DFF_P_ holds the reset, 1 excepted
   clock_report: every clock within 60.0 ps of skew and 60.0 ps of slew at its sinks
   check_abstract_match: PASS, size, outline, every pin, strap and obstruction as in the table
   equivalence: EQUIVALENT, 1305 compare points
   SCAN PASS: 8 chains, lengths 1639 1639 1639 1639 1639 1639 1637 87
   XCHECK PASS (RTL and final netlist)
   views_timing: 12 of 12 rows compared with the sign-off run
   insertion_compare: PASS, the mean clk insertion is within 10 ps at every corner
   base-digest-fails: digest_moved failed, as it must

4 Further DRC draws
-------------------

The sign-off's drc check then ran with seeds 2 to 11 on the same final DEF
(e68f2df6...), in the project's own build folder, up to four at a time with
two cores each, 26 to 29 minutes each. Every draw passed. ``make
drc-windows`` gave the union of the release draw and seeds 2 to 5, 7, 8
and 10:

=====================================  =====  =======  ====  =====
Runs                                   drc    Windows  New   Union
=====================================  =====  =======  ====  =====
the release draw (run 029)             pass   89       89    89
seed 2                                 pass   88       55    144
seed 3                                 pass   88       38    182
seed 4                                 pass   88       23    205
seed 5                                 pass   89       20    225
seed 7                                 pass   88       15    240
seed 8                                 pass   87       4     244
seed 10                                pass   87       6     250
=====================================  =====  =======  ====  =====

The union script stopped on seeds 6, 9 and 11, whose checks passed: one
clip of each (``window87.gds``, ``window84.gds`` and ``window85.gds``) is
cut to no single window, and the script fails as it must on such a clip.
Those three seeds are therefore left out of the union. The eight draws
counted cover 250 of the 441 windows; of the 191 left, 100 lie in the
notch, 48 hold an SRAM and fill or taps at most, 5 fill and taps only, and
38 hold logic cells.

5 Not run
---------

* DRC seeds 12 to 23 and 31 were not run on this layout, and the windows of
  seeds 6, 9 and 11 are not in the union (Section 4).
* No draw of mutants other than the default one ran on release 2.3.
* The testbench writes ``CKPT_INTERVAL`` at least 36 cycles apart, so a
  write whose access cycle falls during the division of another is not
  simulated.
* As in releases 2.0 to 2.2: no silicon or chip-level timing, no LVS
  against transistor-level cell netlists, no antenna check, no dynamic IR
  drop or electromigration analysis and no ATPG.
