.. ---------------------------------------------------------------------------
.. 024_closure.rst : closure of release 2.1 in release 2.0's outline
.. ---------------------------------------------------------------------------

Run 024: closure of release 2.1
===============================

Run 024 took the frozen RTL of release 2.1 (run 023) through the whole flow
in release 2.0's outline and signed it off with the figures recorded. It
ran from a fresh clone of commit 107fe52 in the project's folder, with an
empty build folder, as ``THREADS=8 make signoff SIGNOFF_ARGS=--record``, and
gave SIGNOFF PASS with 28 checks passed. Commit 8ee2381 holds the recorded
figures. The run then stopped at its last own step, the power report, and
its leakage recovery had done nothing, so release 2.1 was made from a later
commit (run 025). Both are described below.

1 Sign-off
----------

The sign-off's verdict and the checks that had nothing to judge:

.. code-block:: text

   SIGNOFF PASS pimc: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   PASS  goals        5 of 5 items passed
         die_area_um2 41665 (at most 41665)
         power_mw 60.416 (at most 65)

Every own check ahead of the sign-off passed: the Vt mix, the floorplan and
spare checks on the placed and final layouts, the clock gates' reset term
on the final netlist (204 gates proved, the basis bank's excepted), the
clock report (skew 31.5 ps and slew 54.1 ps at SS, both under 60 ps), the
views with the abstract and GDS notch checks, the abstract against release
2.0's (every pin, strap and obstruction as in the table), the leakage
report, the equivalence of the final netlist (EQUIVALENT, 1,302 compare
points), the scan shift through the eight chains (6 x 1,604, 1,603 and 83)
and the four-state reset check on RTL and final netlist. After the
sign-off, the timing from the views (12 of 12 rows), the insertion report
(-4.5 ps at SS, +4.2 ps at FF against release 2.0) and its fail cases
passed.

The table below sets the main figures beside those of release 2.0 (run
021).

=================================  ==================  ==================
Figure                             Release 2.0         Run 024
=================================  ==================  ==================
Power, workload at TT              70.261 mW           60.416 mW
Macro power                        40.675 mW           40.673 mW
Clock, sequential, combinational   6.831, 13.395,      4.763, 6.535,
                                   9.360 mW            8.445 mW
Setup at SS, func and shift        +10.0, +7,537.9 ps  +6.6, +7,551.4 ps
Hold at FF and SS                  +17.5, +49.7 ps     +17.0, +46.8 ps
Mean clk insertion, SS and FF      377.6, 204.7 ps     373.1, 208.9 ps
Clock skew at SS (clock report)    32.6 ps             31.5 ps
Clock slew at SS and TT            56.0, 22.1 ps       54.1, 26.4 ps
Static IR drop                     1.25% (8.8 mV)      1.22% (8.5 mV)
Cells placed, cell area            93,350, 13,142 um2  93,863, 13,261 um2
Standard-cell leakage at SS        240.2 uW            365.7 uW
Vt mix by cell count               SLVT 0.4%, RVT      SLVT 0.6%, RVT
                                   86.3%               68.5%
Wire length                        629,691 um          636,352 um
=================================  ==================  ==================

The macro figure moved by -0.002 mW. The SRAMs' internal power, which their
Liberty charges on every clock edge, is 17.868 mW in both, to the last
digit. The difference is the switching of the nets that the SRAMs' read
data pins drive, which the instance table books to the macros, and which
moved with their wiring and the read captures' loads.

2 Leakage recovery
------------------

The recovery stage met the layout at +6.9 ps of setup at SS, below its
target of 10 ps. In each of its six passes the failing paths held no cell
that the pass had moved, so every pass was undone, and the final layout
kept 29,051 LVT cells (12,427 in release 2.0) and 365.7 uW of leakage at
SS. Both stay within the specification (at most 511 uW, RVT at least 30%),
but the LVT cells are more than timing needs. Commit 9feb77c takes the
lower of the target and the stage's starting slack as its target. On run
024's ECO layout the passes then kept +7.0 ps and left 13,915 LVT cells
and 266.9 uW at SS:

.. code-block:: text

   recover: setup target 6.9 ps
   recover: pass 4 above  50.0 ps,  2089 cells slower, 6593 back in 6 rounds, leakage 279.1 uW at SS
   recover: pass 6 above  25.0 ps,   635 cells slower, 10266 back in 6 rounds, leakage 266.9 uW at SS

3 Power report
--------------

``make signoff`` ends with the power report of its sign-off run. In run
024 it stopped there, because the report's operator table named the basis
power's average phase flag of release 2.0, which the gated RTL replaced by
its average selects. Commit 8ee2381 corrects the table, and the report then
ran on run 024's sign-off folder (45 s). Its split by kind, in mW:

==========================  ===========  ========
Kind                        Release 2.0  Run 024
==========================  ===========  ========
Clock tree                  6.783        4.600
Clock gates                 0.048        0.164
Flops behind a gate         6.171        4.506
Flops on the free clk       7.198        2.005
Multipliers                 4.752        4.188
Adders                      3.090        2.592
Multiplexers                0.809        0.829
Rest                        0.710        0.837
==========================  ===========  ========

The base digest's fail case, the step after the power report, did not run
in run 024.

4 Not run or open
-----------------

* The sign-off's DRC deck ran on its draw of 89 of the 441 windows. Seeds 2
  and 3 of the deck ran on the same final DEF and passed, but that layout is
  not the released one (Section 2).
* The sign-off's RTL check rests 539 of its 34,617 compare points on 20,000
  random cycles (lane gradient bits), as in release 2.0.
