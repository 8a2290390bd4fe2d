.. ---------------------------------------------------------------------------
.. 026_closure.rst : closure of release 2.2
.. ---------------------------------------------------------------------------

Run 026: closure of release 2.2
===============================

Run 026 laid out and signed off the mended RTL of release 2.2 in the
project's own build folder, in two passes, each started with

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_ARGS=--record

on a layout built at eight threads. The first pass (commit d2e89bf) signed
off but failed the insertion check. The second (commit 2f3a164) changed
the clock tree's sink slew aim and recorded the figures in
``runs/signoff.csv``.

1 First pass
------------

Synthesis gave 80,259 cells (79,788 in release 2.1): 208 flip-flops more,
for the parity record of ``BOUND`` in both monitors, the decision settings'
copy in the register block and the register crossing's sequence bit,
pending flag and synchronizer. The layout met timing at the flow's own
final report (+10.1 ps of setup at SS, +17.6 ps of hold at FF), and the
sign-off passed, 28 checks, at 60.705 mW. The insertion report then failed:

.. code-block:: text

   corner    reference        now     change    limit    sinks  result
   ff            204.7      236.6      +31.9     10.0    11445  over
   ss            377.6      428.2      +50.6     10.0    11445  over

Every sink moved alike (clk at SS from 421.0 to 447.2 ps), so the tree, not
its balance, had grown. The tree builder had taken ten levels for ``clk``,
against nine in release 2.1, with 260 leaves of nine or fewer sinks against
167, and three levels for ``reg_clk`` against two.

2 Tree trials
-------------

The tree stage was run again from the same placement with other settings
(``flow/cts.tcl`` with the options added to the tree command), at four
threads, which gave the same tree as the flow at eight. The tree builder's
latency report of each:

==========================================  ===================  ==================
Setting                                     clk latency at SS    Largest register
                                                                 slew
==========================================  ===================  ==================
Sink slew 40 ps (the flow)                  445.7 to 456.9 ps    32.1 ps
Sink slew 40 ps, clusters of at most 60 um  412.1 to 423.5 ps    32.1 ps
Sink slew 40 ps, ``-no_tree_balance``       445.7 to 456.9 ps    32.1 ps
Sink slew 45 ps                             382.8 to 394.2 ps    36.0 ps
Sink slew 50 ps                             387.2 to 397.0 ps    37.6 ps
Release 2.1's tree (sink slew 40 ps)        387.4 to 403.7 ps    32.0 ps
==========================================  ===================  ==================

At 45 ps the tree keeps nine levels. The flow now aims at 45 ps, which
the builder meets with 4/5 of it at the registers, well under the
sign-off's 60 ps. ``reg_clk`` kept its third level in every trial (114.4
ps at the tree stage, 81.4 ps in release 2.1's routed layout); its
insertion delay is not bounded by any target, and the integration notes
give the new figure.

3 Second pass
-------------

The layout was built again from the floorplan on, since the flow's
settings feed that stage, and came out with the same placement and the
tree of the 45 ps trial. The sign-off passed (SIGNOFF PASS, 28 passed) and
wrote 17 figures to ``runs/signoff.csv``, which commit e997048 holds. Every
own check of ``make signoff`` passed:

.. code-block:: text

   check_gate_reset: PASS, 205 clock gates enabled whenever u_rst_sync.stage2$_DFF_P_ holds the reset, 1 excepted
   clock_report: every clock within 60.0 ps of skew and 60.0 ps of slew at its sinks
   check_abstract_match: PASS, size, outline, every pin, strap and obstruction as in the table
   equivalence: EQUIVALENT, 1305 compare points
   SCAN PASS: 8 chains, lengths 1635 1635 1635 1635 1635 1635 1629 87
   XCHECK PASS (RTL and final netlist)
   insertion_compare: PASS, the mean clk insertion is within 10 ps at every corner

The table sets both passes beside release 2.1 (run 025).

=================================  ===================  ===================  ===================
Figure                             Release 2.1          First pass           Second pass
=================================  ===================  ===================  ===================
Power, workload at TT              60.291 mW            60.705 mW            60.889 mW
Macro power                        40.673 mW            40.670 mW            40.670 mW
Setup at SS, func and shift        +6.8, +7,517.6 ps    +9.7, +7,401.2 ps    +10.0, +7,411.2 ps
Hold at FF and SS                  +17.0, +46.8 ps      +17.6, +48.3 ps      +17.8, +51.9 ps
Mean clk insertion, SS and FF      373.1, 208.9 ps      428.2, 236.6 ps      368.9, 206.8 ps
Mean reg_clk insertion, SS and FF  81.4, 44.0 ps        108.6, 58.6 ps       108.2, 58.4 ps
Clock slew at SS (clock report)    54.1 ps              55.2 ps              56.0 ps
Static IR drop, VDD                1.22%                1.19%                1.19% (8.3 mV)
Standard-cell leakage at SS        266.9 uW             280.2 uW             268.1 uW
Synthesized, placed cells          79,788, 93,863       80,259, 93,616       80,259, 94,985
Hold buffers                       7,499                not counted          7,944
Cell area                          13,261 um2           13,358 um2           13,447 um2
Wire length                        636,352 um           647,027 um           642,111 um
Mutants (all, control logic)       27 of 30, 18 of 20   26 of 30, 18 of 20   28 of 30, 19 of 20
=================================  ===================  ===================  ===================

The second pass ran the bench with the tests of mutants 3, 31 and 104,
which the first lacked. The insertion delay is 8.7 ps under release 2.0's
at SS and 2.1 ps over at FF, inside the 10 ps of the check. The power is
0.60 mW above release 2.1's and 4.11 mW under the goal. The ``reg_clk``
tree keeps three levels, 26.8 ps later at SS than in release 2.1.
