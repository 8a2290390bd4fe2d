.. ---------------------------------------------------------------------------
.. 020_closure.rst : closure of release 2.0 at the smaller outline
.. ---------------------------------------------------------------------------

Run 020: closure of release 2.0
===============================

Run 020 took the frozen RTL of release 2.0 (run 019) through the whole flow
at the 204.12 um side and signed it off with the figures recorded. It ran
from a fresh clone in the project's folder, beside the locked files, as
``THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--record``, and ended
SIGNOFF PASS with 28 checks passed and every own check of ``make signoff``
passing. Commit 437d019 holds the recorded figures.

1 Starts
--------

The run needed three starts, because two of the project's own checks could
not follow a scan chain through a clock inverter.

* The first start (commit 32801c7, empty build folder) reached the layout
  checks and stopped at the floorplan check: chains 3 and 4 ended early and
  1,253 scan flops were reported on no chain. Repair had put a
  ``CKINVDCx20`` on chain 3 after ``gen_branch[1].u_spectrum.field_next[12]``,
  and the check's trace passed only BUF, INV and HB cells. Commit 7807c5b
  lets it pass CKINVDC cells; on that placement all eight chains are whole.
* The second start (commit 7807c5b, empty build folder) was stopped by hand
  after the final layout, because the scan shift check's chain tracer (the
  one that the cut-chain fail case also uses) stops at the same inverter:
  CI's ``scan-shift-fails`` on that netlist traced chain 3 to 1,565 of its
  1,597 flops. Commit f5eefbc fixes that tracer, and ``make ci`` on a clean
  clone of it passed (14 passed, 0 failed).
* The third start (commit f5eefbc) took the layout stages from the second
  start's build folder, whose stamps it found unchanged, since neither fix
  is an input of a layout stage. The own checks, the sign-off, the views,
  the timing from the views and the insertion report ran anew.

The layout is the same in every start: the floorplan, placement and routing
at eight threads repeated trial C of run 019 to the picosecond.

2 Sign-off
----------

The sign-off's verdict and the checks that had nothing to judge:

.. code-block:: text

   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   N/A   antenna      the kit has no antenna rules
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  goals        4 of 4 items passed
         die_area_um2 41665 (at most 41665)

The table below sets the main figures beside those of release 1.3 (run 017,
the sign-off of its change).

=================================  ==================  ==================
Figure                             Release 1.3         Run 020
=================================  ==================  ==================
Die (bounding box)                 49,018 um2          41,665 um2
Synthesized cells                  90,659              81,862
Placed cells (final)               103,074             93,350
Standard-cell area (final)         14,617 um2          13,142 um2
Utilization of the L (final)       56.1%               61.3%
Setup at SS, func / shift          +10.3 / +7,478 ps   +10.0 / +7,538 ps
Hold at FF / SS                    +18.0 / +47.1 ps    +17.5 / +49.7 ps
Clock skew at SS, clk              38.2 ps             32.6 ps
Clock slew, most at SS / TT        54.5 / 22.7 ps      56.0 / 22.1 ps
Workload power at TT               71.82 mW            70.26 mW
Clock power                        7.45 mW             6.83 mW
Static IR drop                     1.45%               1.25% (8.8 mV)
Leakage of the cells at SS         307.3 uW            240.2 uW
SLVT / RVT by count                1.0% / 85.2%        0.4% / 86.3%
Wire length                        720,096 um          629,691 um
Timed endpoints                    65,168              57,575
Scan chains (clk)                  6 x 1,813, 1,815    6 x 1,597, 1,593
Spare cells                        1,400 (100)         1,316 (94 clusters)
=================================  ==================  ==================

Every recorded figure that moved, moved with the area: the die and core by
the outline, the cell area, synthesized cells, wire length and endpoints by
the recovered RTL (1,518 fewer flip-flops, so 7,593 fewer timed endpoints
and 4,557 fewer excepted ones), the power by the smaller clock tree (11,181
clock sinks against 12,699) and shorter wires, setup and hold by a few
tenths of a picosecond. The bench figures, the period, the exceptions and
the largest delay limit are unchanged.

The worst setup path at SS runs inside a lane, from ``operand_factor`` through
the radix-4 multiplier to ``product_sum`` (10.0 ps), the path that trial C
found worst after placement. The leakage recovery held it at the 10 ps that
it aims for.

3 Own checks
------------

Every own check of ``make signoff`` passed on the final layout: the Vt mix
(limits met), the floorplan check on the placed and the final layout (94
whole spare clusters, the farthest logic cell 12.61 um from one, region use
58.5% and 60.1%, eight whole chains), the clock report (every clock within
60 ps of skew), the abstract and GDS notch checks of ``make views``, the
leakage report, the equivalence of the final netlist with its RTL, the scan
shift through all eight chains with the lengths traced in the final netlist,
the four-state reset check on the RTL and on the final netlist, the timing
from the views (12 of 12 rows within 2.0 ps of the sign-off) and the
insertion report. ``base-digest-fails`` failed on the moved DEF, as it must.

Clock arrival at the sinks, from the insertion report (ps, mean between early
and late):

=======  =======  ===========================  ======  =====  =====  =====
Corner   Clock    Sinks                        Count   Min    Mean   Max
=======  =======  ===========================  ======  =====  =====  =====
SS       clk      all sinks                    11,181  366.8  377.6  398.1
SS       clk      SRAM clock pins              6       390.9  394.1  398.1
SS       reg_clk  all sinks                    83      82.0   82.5   83.0
FF       clk      all sinks                    11,181  196.2  204.7  216.5
FF       reg_clk  all sinks                    83      42.9   43.5   43.9
=======  =======  ===========================  ======  =====  =====  =====

4 Not run or not judged
-----------------------

The deck ran on 89 of the die's 441 windows, the sign-off's own draw; further
seeds on this layout were started after the run and are recorded with the
release. 47,969 markers lie in the 15 rules that stock blocks break too, and
are not judged. Power and IR drop rest on the SRAMs' typical-only views and
are estimates. The kit has no antenna rules and no LVS deck (the GDS's metal
and vias were traced to the cells' pins). The log of the clock
tree stage in the reused build folder (from the second start) was overwritten
by a DRC draw started in the same folder and stopped; its figures are those of
trial C of run 019.
