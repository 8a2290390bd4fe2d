.. ---------------------------------------------------------------------------
.. 021_release_2_0.rst : release run of version 2.0
.. ---------------------------------------------------------------------------

Run 021: release 2.0
====================

Release 2.0 (commit 437d019) was rebuilt from a fresh clone in the project's
folder, beside the locked files, with ``build/`` linked to an empty folder,
and signed off under the release bars in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

Both commands ended with exit status 0, in 68 and 1 minutes.

1 Verdict
---------

.. code-block:: text

   PASS  record       19 of 19 items passed
   PASS  goals        4 of 4 items passed
         die_area_um2 41665 (at most 41665)
   SIGNOFF PASS pimc: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The record check found every figure of ``runs/signoff.csv`` (closure run
020) within its bound. Every own check of ``make signoff`` passed: the Vt
mix, the floorplan check of the placed and the final layout, the clock
report, the views with the abstract and GDS notch checks, the leakage
report, the equivalence of the final netlist with the RTL, the scan shift
through all eight chains, the four-state reset check on the RTL and on the
final netlist, the timing from the views, the insertion report and its fail
cases, and ``base-digest-fails``.

The final DEF has the SHA-256 digest

.. code-block:: text

   e5952b2c0a5326ba35d9ccb87bd126a8bb3a3317e98b1fccd8b451f421f7a63b

the same as closure run 020's, and ``eco/base.sha256`` takes it, so that a
metal-only change on release 2.0 starts from this layout.

2 Notes of the sign-off
-----------------------

Every ``note:`` line of the sign-off, with what it leaves out:

* coverage: 12 points in constant functions, or in code that constants
  switch off, are not counted.
* mutants: survivor 11 (``pimc_pkg.sv:34``, bit 16 of the coefficient sum
  inverted in the lower saturation compare, lane 5 of RX1), which is
  equivalent; survivor 18 (``pimc_sram_256x64.sv:35``, ``read_pending`` of
  RX0's checkpoint SRAM wrapper stuck at 1), not settled (test plan,
  Section 4).
* equiv and rtl: compared only with ``scan_en`` at 0, the scan outputs not
  compared. rtl: not a full proof, since 530 of 34,461 compare points (bits
  of the lanes' ``gradient`` registers) rest on 20,000 random cycles.
* crossings: ``scan_en`` and the scan inputs are taken as 0, so paths along
  the chains are not searched, and the shift mode is not searched. An input
  that the SDC times against a clock is taken as synchronous. Structure only:
  Gray coding, pulse widths and data stability are left to the bench.
* routing: nets with a non-default rule were held to the LEF's spacing, not
  to that rule's.
* antenna: the kit has no antenna rules.
* power and ir: activity from a run without cell delays, so glitch power is
  left out; the SRAMs' power is only what their Liberty and the project's
  macro figures state, so power and IR drop are estimates; static drop with
  ideal supplies over the 10 M9 pin shapes of each net.
* drc: the SRAMs are black boxes taken as their LEF pins; the deck ran on 89
  of the die's 441 windows; 47,969 markers lie in 15 rules that stock blocks
  break too and are not judged.
* lvs: the SRAMs are taken as their LEF pins; the kit has no LVS deck, so the
  GDS's metal and vias were traced to the cells' pins and no device was
  extracted.
* corners: one set of RC rules serves the slow and the fast corner.
* slack: paths that touch the SRAMs are estimates, since their timing views
  are typical only.
* electrical: neither Liberty nor the SDC limits fanout.
* constrained: ``reg_rst_n``, ``rst_n`` and ``scan_en`` are timed by
  ``set_max_delay`` alone, with no port budget.
* frozen, rebuilt, levels, faults: nothing to judge (no frozen start, no
  rebuilt view, no hardened block inside, no planted fault).

3 Figures against release 1.3
-----------------------------

The release run's figures equal those of closure run 020 (record
``runs/020_closure.rst``), which the table below sets beside release 1.3's
release run 017.

=================================  ==================  ==================
Figure                             Release 1.3         Release 2.0
=================================  ==================  ==================
Die (bounding box)                 49,018 um2          41,665 um2
Synthesized, placed cells          90,659, 103,074     81,862, 93,350
Standard-cell area (final)         14,617 um2          13,142 um2
Setup at SS, func / shift          +10.3 / +7,478 ps   +10.0 / +7,538 ps
Hold at FF / SS                    +18.0 / +47.1 ps    +17.5 / +49.7 ps
Clock skew at SS, clk              38.2 ps             32.6 ps
Clock slew, most at SS / TT        54.5 / 22.7 ps      56.0 / 22.1 ps
Workload power at TT               71.82 mW            70.26 mW
Static IR drop                     1.45%               1.25% (8.8 mV)
Leakage of the cells at SS         307.3 uW            240.2 uW
SLVT / RVT by count                1.0% / 85.2%        0.4% / 86.3%
Wire length                        720,665 um          629,691 um
Throughput, latency, freeze        9, 16, 2 cycles     9, 16, 2 cycles
=================================  ==================  ==================

4 Views
-------

``make views`` wrote the views below into ``build/views/`` from the final
layout, and ``make check-abstract`` passed on them. Sizes are in bytes.

=====================  ===========
View                   Size
=====================  ===========
``pimc.gds``           148,283,490
``pimc.lef``           62,656
``pimc.spef``          173,028,492
``pimc.v``             38,500,845
``pimc_sim.v``         12,131,727
``pimc_ss.lib``        1,063,169
``pimc_tt.lib``        1,050,324
``pimc_ff.lib``        1,054,065
``pimc_func.sdc``      7,883
``pimc_shift.sdc``     5,042
``pimc_vt_mix.rpt``    4,009
``pimc_views.sha256``  853
=====================  ===========

5 Not run
---------

The DRC deck ran on the sign-off's own draw of 89 windows. One further
draw, seed 2, ran on closure run 020's layout, whose final DEF has the same
digest, and passed: the two draws together cover 143 of the 441 windows, and
145 undrawn windows hold logic cells. Release 1.3's other seeds (3 to 23 and
31) ran after the release, on this run's layout (Section 6). No silicon or chip-level timing,
no LVS against transistor-level cell netlists, no antenna check, no dynamic
IR drop or electromigration analysis and no ATPG were run.

6 Further DRC draws
-------------------

After the release, the sign-off's drc check ran again on this run's final
layout (the build folder of run 021, final DEF e5952b2c...f7a63b) with the
other seeds of release 1.3, 3 to 23 and 31, seven at a time with two cores
each:

.. code-block:: text

   signoff run signoff/pimc.toml --only drc --seed N -j 2 --out build/signoff/drc_final_seed_N

They took 35 to 46 minutes each, 11:10 to 13:53 for the 22 (seed 31 ran
alone at the end). The union of the release draw, seed 2 of run 020's
layout and these 22 draws came from ``scripts/drc_windows.py`` with
``--prune``, which deleted each passed draw's clips once its windows were
recorded (the command that ``make drc-windows`` runs, called directly in
the release clone).

=====================================  =====  =======  ====  =====
Runs                                   drc    Windows  New   Union
=====================================  =====  =======  ====  =====
run 021, the release draw              pass   89       89    89
seed 2 (run 020's layout, same DEF)    pass   88       54    143
seeds 3 to 9                           pass   87-89    114   257
seeds 10 to 23 and 31                  pass   87-89    28    285
=====================================  =====  =======  ====  =====

Every draw passed. The 24 draws cover 285 of the 441 windows. Of the 156
windows that no draw reached, 100 lie in the notch, which holds nothing of
the block, 38 hold an SRAM and fill or taps at most, 2 fill and taps only,
and 16 hold logic cells: (0,0) (1,12) (2,20) (4,7) (4,8) (6,19) (6,20)
(7,20) (9,0) (9,19) (10,19) (10,20) (17,0) (18,1) (19,10) (20,9), counted
from the southwest corner in 9.72 um windows. Those 16 stay unchecked by
the deck; they lie along the die's edges and beside the SRAMs, where the
later seeds added one or two windows each.

