.. ---------------------------------------------------------------------------
.. 025_release_2_1.rst : release run of version 2.1
.. ---------------------------------------------------------------------------

Run 025: release 2.1
====================

Run 025 made release 2.1 from commit 9feb77c, which holds the frozen RTL of
run 023, the recorded figures of closure run 024 and the leakage recovery's
fix. It cloned the commit into a clean folder in the project's folder, beside
the sign-off's lock folder, linked ``build/`` to an empty folder, and ran in
one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_ARGS=--release
   THREADS=8 make views

Both ended with exit 0 (19:03 to 20:18). The first built the design to GDS,
ran every own check, signed the final layout off under the release bars,
timed the views, compared the insertion delay with release 2.0's, wrote the
power report and saw the base digest check fail on a moved DEF, as it must.
The second wrote every hand-off view.

1 Verdict
---------

.. code-block:: text

   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed
         power_mw 60.291 (at most 65)
         die_area_um2 41665 (at most 41665)
   PASS  record       19 of 19 items passed
         power_mw 60.291, recorded as 60.416 (within 1.21)
         setup_slack_ns 0.006803, recorded as 0.006556 (within 0.0181)

The record check compared every figure of ``runs/signoff.csv`` (run 024).
Two moved, both by the leakage recovery that run 024 lacked: the power by
-0.125 mW and the setup slack by +0.2 ps. The cells, area, wires, endpoints
and hold are those of run 024, because the recovery swaps masters of the
same footprint and moves no wire.

The final DEF's digest is

.. code-block:: text

   caaee106d65610bf3c92a1f8dcce722f2f0072e133aa3d9302a8bb726314f540  build/flow/final/pimc.def

the same as that of the layout rebuilt at eight threads in the project's
own build folder from the same commit, on which the further DRC draws ran
(Section 4). It is now in ``eco/base.sha256``.

2 Notes of the sign-off
-----------------------

Every ``note:`` line of the run, with what it leaves out:

* coverage: 12 points in constant functions or in code that constants
  switch off are not counted.
* mutants: 18 draws set aside by rule and redrawn (idle RAM pins, unused
  reads, word order, scan mode). Survivors 3, 13, 31, 102 and 103, listed
  with their causes in the test plan, Section 4.
* equiv and rtl: compared with ``scan_en`` = 0 only, the scan outputs not
  compared; the RTL check rests 539 of 34,617 compare points on 20,000
  random cycles (lane gradient bits).
* crossings: ``scan_en`` and ``scan_in`` taken as 0 and the shift mode not
  searched, so paths along the chains are left out; an input timed against
  a clock is taken as synchronous; Gray coding, pulse widths and data
  stability are left to the bench.
* frozen, antenna, rebuilt, levels, faults: nothing frozen, no antenna rules
  in the kit, no rebuilt view, no hardened block, no fault listed.
* routing: nets with a non-default rule held to the LEF's spacing only.
* power: activity from a run without cell delays, so no glitch power; the
  SRAMs' power is only their Liberty and the macro estimates, so power and
  IR drop are estimates.
* ir: static, with ideal supplies on the ten M9 pin shapes of each rail.
* drc: the SRAMs are black boxes taken as their LEF pins; the deck ran on
  89 of the die's 441 windows; 48,180 markers in 14 rules that stock blocks
  break too are not judged.
* lvs: the SRAMs are black boxes; the kit has no LVS deck, so the GDS's
  metal and vias were traced to the cells' pins and no device was
  extracted.
* corners: one set of RC rules serves the slow and the fast corner.
* slack: paths that touch the SRAMs are estimates (typical-only views).
* electrical: neither Liberty nor the SDC limits fanout.
* constrained: ``reg_rst_n``, ``rst_n`` and ``scan_en`` are timed by
  ``set_max_delay`` alone, with no port budget.

3 Figures against release 2.0
-----------------------------

The table sets the release's figures beside release 2.0's (run 021).

=================================  ===================  ===================
Figure                             Release 2.0          Release 2.1
=================================  ===================  ===================
Power, workload at TT              70.261 mW            60.291 mW
Macro power                        40.675 mW            40.673 mW
Clock, sequential, combinational   6.831, 13.395,       4.763, 6.532,
                                   9.360 mW             8.323 mW
Setup at SS, func and shift        +10.0, +7,537.9 ps   +6.8, +7,517.6 ps
Hold at FF and SS                  +17.5, +49.7 ps      +17.0, +46.8 ps
Mean clk insertion, SS and FF      377.6, 204.7 ps      373.1, 208.9 ps
Clock skew at SS (clock report)    32.6 ps              31.5 ps
Clock slew at SS and TT            56.0, 22.1 ps        54.1, 26.4 ps
Static IR drop, VDD and VSS        1.25% (8.8 mV)       1.22%, 1.20% (8.5,
                                                        8.4 mV)
Standard-cell leakage at SS        240.2 uW             266.9 uW
Vt mix by cell count               SLVT 0.4%, RVT       SLVT 0.5%, RVT
                                   86.3%                84.7%
Synthesized, placed cells          81,862, 93,350       79,788, 93,863
Cell area, final utilization       13,142 um2, 61.3%    13,261 um2, 61.7%
Clock gates, gated clk flops       41, 6,084            205, 9,842
Scan chains                        6 x 1,597, 1,593,    6 x 1,604, 1,603,
                                   83                   83
Wire length                        629,691 um           636,352 um
Throughput, latency, freeze        9, 16 and 2 cycles   9, 16 and 2 cycles
Mutants (all, control logic)       28 of 30, 20 of 20   27 of 30, 18 of 20
=================================  ===================  ===================

The macro figure is 0.002 mW lower. The SRAMs' internal power, which their
Liberty charges on every clock edge, is 17.868 mW in both to the last
digit, and the SRAM clock pins are on the free ``clk``. The difference is
the switching of the nets that the SRAMs' read data pins drive, which moved
with their wiring and the read captures' loads. The leakage is 26.7 uW
above release 2.0's, within the 511 uW of the specification, because the
recovery met the layout at +6.9 ps of setup (+10.0 ps in release 2.0) and
kept 1,488 more LVT cells. The power report of the run gives by kind, in
mW: clock tree 4.600 (6.783), clock gates 0.164 (0.048), flops behind a
gate 4.502 (6.171), flops on the free clk 2.004 (7.198), multipliers 4.125
(4.752), adders 2.545 (3.090), multiplexers 0.822 (0.809), rest 0.830
(0.710).

The hold repair added 7,499 buffers (``hold*``), which draw 0.248 mW on
the workload, against 5,475 and 0.208 mW in release 2.0. The cause of the
2,024 more was not analysed; the clock skew at SS is 31.5 ps against
32.6 ps.

Every own check of ``make signoff`` passed:

.. code-block:: text

   check_gate_reset: PASS, 204 clock gates enabled whenever u_rst_sync.stage2$_DFF_P_ holds the reset, 1 excepted
   clock_report: every clock within 60.0 ps of skew and 60.0 ps of slew at its sinks
   check_abstract_match: PASS, size, outline, every pin, strap and obstruction as in the table
   equivalence: EQUIVALENT, 1302 compare points
   SCAN PASS: 8 chains, lengths 1604 1604 1604 1604 1604 1604 1603 83
   XCHECK PASS (RTL and final netlist)
   views_timing: 12 of 12 rows compared with the sign-off run
   insertion_compare: PASS, the mean clk insertion is within 10 ps at every corner
   base-digest-fails: digest_moved failed, as it must

The floorplan and spare checks, the Vt mix at every stage, the abstract
and GDS notch checks, the leakage report and the fail cases of the
insertion report passed too.

4 Further DRC draws
-------------------

The sign-off's drc check ran with further seeds on the same final DEF
(caaee106...), rebuilt at eight threads from commit 9feb77c's flow in the
project's build folder, two to six at a time with two cores each. Seeds 2
to 23 and 31, those of releases 1.3 and 2.0, ran, 26 to 32 minutes each,
beside the release draw made again in the same way:

.. code-block:: text

   signoff run signoff/pimc.toml --only drc [--seed N] -j 2 --out build/signoff/drc_final_seed_N

Their union came from ``make drc-windows DRC_PRUNE=1`` with the 24 run
folders in the order below, which deleted each passed draw's clips once its
windows were recorded.

=====================================  =====  =======  ====  =====
Runs                                   drc    Windows  New   Union
=====================================  =====  =======  ====  =====
the release draw                       pass   89       89    89
seed 2                                 pass   88       51    140
seed 3                                 pass   88       38    178
seed 4                                 pass   88       30    208
seed 5                                 pass   89       22    230
seed 6                                 pass   88       8     238
seed 7                                 pass   88       11    249
seed 8                                 pass   87       4     253
seed 9                                 pass   89       8     261
seed 10                                pass   87       4     265
seed 11                                pass   88       2     267
seed 12                                pass   87       4     271
seed 13                                pass   88       2     273
seed 14                                pass   89       1     274
seed 15                                pass   88       0     274
seed 16                                pass   88       0     274
seed 17                                pass   89       1     275
seed 18                                pass   89       1     276
seed 19                                pass   89       2     278
seed 20                                pass   88       1     279
seed 21                                pass   89       3     282
seed 22                                pass   89       0     282
seed 23                                pass   88       1     283
seed 31                                pass   89       0     283
=====================================  =====  =======  ====  =====

Every draw passed. The 24 draws cover 283 of the 441 windows. Of the 158
that no draw reached, 100 lie in the notch, 39 hold an SRAM and fill or
taps at most, 4 fill and taps only, and 15 hold logic cells, which stay
unchecked by the deck: (0,0) (0,11) (1,0) (1,12) (2,20) (4,7) (4,8) (6,19)
(6,20) (10,19) (10,20) (18,10) (19,8) (19,9) (20,9), counted from the
southwest corner in 9.72 um windows. The last ten seeds added 10 windows,
so further seeds of the same draw would add few. Seeds 2 and 3 also ran
on closure run 024's layout, whose cells and wires are the same but whose
threshold flavours and fill differ, and passed.

5 Views
-------

``make views`` wrote the GDS, the LEF abstract, Liberty timing models at
SS, TT and FF, the final netlist with scan and the simulation netlist, the
SPEF, the SDC of both modes and the Vt-mix report into ``build/views/``,
with their digests in ``pimc_views.sha256``. The integration notes list
each file.

6 Not run
---------

* 15 windows with logic cells were drawn by none of the 24 DRC draws and
  stay unchecked by the deck (Section 4).
* No draw of mutants other than the default one (seeds 1 and 2) ran on
  release 2.1.
* As in release 2.0: no silicon or chip-level timing, no LVS against
  transistor-level cell netlists, no antenna check, no dynamic IR drop or
  electromigration analysis and no ATPG.
