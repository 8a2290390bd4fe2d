.. ---------------------------------------------------------------------------
.. 019_outline.rst : RTL freeze and the outline of release 2.0
.. ---------------------------------------------------------------------------

Run 019: RTL freeze and outline
===============================

Release 2.0 keeps release 1.3's function in an L whose bounding box is at
most 41,665 um2, a side of at most 204.12 um on the 1.08 um row step
(release 1.3: 221.40 um, 49,018 um2). The area came out of the RTL first
(run 018 gave the breakdown), and the outline was then fixed from trial
placements and global routes of the frozen RTL. Three trials ran at the
largest side that the goal allows, each as ``make place`` (and ``make
route``, ``make final`` where the table says) with ``OUTLINE_SIDE=204.12``.
Trial C fixed the outline. Commit 32801c7 makes 204.12 um the default side.

1 RTL changes up to the freeze
------------------------------

Each change answers a line of run 018's table. The table below gives the
units' synthesized figures at release 1.3 (commit c6adb65) and at RTL freeze
(commit 5b62000), from ``make area-report`` (the synthesis build that keeps
every module), cells, flip-flops and area in all over the unit's instances.

=====================  =====  ==============================  ==============================  ===========
Unit                   Inst.  Release 1.3                     RTL freeze                      Area change
=====================  =====  ==============================  ==============================  ===========
Lane                   12     39,540 / 4,704 / 5,497.2        35,256 / 4,284 / 4,903.3        -593.9
Basis bank             2, 1   3,464 / 1,728 / 594.5           2,104 / 865 / 347.3             -247.2
Monitor                2      10,670 / 1,506 / 1,400.5        10,496 / 1,476 / 1,377.7        -22.8
Spectrum               2      8,337 / 1,072 / 1,086.5         8,053 / 1,056 / 1,068.8         -17.7
Selector               2      9,085 / 554 / 1,085.2           7,896 / 528 / 957.9             -127.3
Basis generator        1      6,203 / 507 / 763.3             5,177 / 461 / 645.9             -117.4
Sum                    2      4,687 / 480 / 579.5             4,087 / 428 / 510.0             -69.5
NLMS                   2      1,156 / 222 / 158.0             898 / 222 / 127.1               -30.9
Delay line             1      297 / 19 / 33.1                 450 / 84 / 58.3                 +25.2
SRAM wrappers 256x64   4, 2   644 / 212 / 96.6                250 / 82 / 37.3                 -59.3
Other units            -      8,343 / 1,772 / 1,130.4         8,219 / 1,772 / 1,123.0         -7.4
Total                  -      92,426 / 12,776 / 12,424.8      82,886 / 11,258 / 11,156.6      -1,268.2
=====================  =====  ==============================  ==============================  ===========

The other units (register file, basis power, slot, register crossing, 256x128
wrappers, synchronizers, clock gates, top) have the RTL of release 1.3; their
line moves by the draw of synthesis and the top's own logic. The flat synthesis that the layout takes went from 90,659 cells,
12,776 flip-flops and 12,465 um2 to 81,862 cells, 11,258 flip-flops and
11,199 um2 (-10.2% in area, -11.9% in flip-flops). Its estimate of the
period (FLOW-040) is 865 ps under the 904 ps clock, against 866 ps at
release 1.3.

The changes, and what covers each:

* Lane and bank (commits 2720a50, 734c3bf). The bank offers one 18-bit half
  of every candidate at a time (Q in phases 4 and 5, I otherwise), each lane
  selects 18 bits instead of 36 and takes its estimate operands straight
  from that select, so the 36-bit estimate basis register goes. One bank now
  serves both branches, since both held the same words. Ports and the top's
  structure change, so no unit proof applies; a whole-design proof against
  release 1.3 in mode settled ended undecided (exit 2, 587 registers without
  a partner). Covered by the locked bench, coverage and mutants.
* Basis generator and delay line (868d457). The two 16 x 16 squarers go, and
  the three shared multipliers form the squares in phases 3 and 4, where
  they were idle. The delay line's SRAM wrappers pass the word through, and
  the delay line captures the half that was read. Internal cycles move, so
  unit proofs do not apply; proofs of the slot engine with the generator
  ended undecided. Covered by the locked bench, coverage and mutants.
* Sum (ef7214b). One accumulator serves both parts of the estimate, and the
  real error is held in 17 bits. The residual keeps its cycle (formed at
  A(n) + 14). Covered by the locked bench, coverage and mutants.
* NLMS control (259080d). Two adders form the six step shifts over phases 0
  to 2 of the odd slot instead of six adders in phase 0. Covered by the
  locked bench, coverage and mutants.
* Selector (759b16d). The lane fill compares each lane's free rank with the
  rank offsets of the entering taps, and the constant counts are not
  stored. Proved equal to release 1.3 by the equivalence checker in mode
  reset (reset held two cycles); mode settled ended undecided, because the
  dropped registers of release 1.3 may power up non-zero.
* Spectrum (e78d5fd). Only the live bits of the byte products are stored.
  Proved equal to release 1.3 in mode reset, as the selector.
* Monitor (48764ea, 5b62000). The host read part is held in 20 bits, the
  bound check folded, and two zero bits and two duplicate parity registers
  dropped. Proved equal to release 1.3 in mode reset through release 1.3's
  netlist (three jobs: reference to its netlist, that netlist to the new
  netlist built with release 1.3's operator choices, the new reference to
  the new netlist).

The locked bench, coverage and mutants pass on the frozen RTL (``signoff
run --only lock,design,bench,coverage,mutants``): 15 of 15 bench items,
lines 100%, branches 99.8%, mutants 28 of 30 and 20 of 20 in control logic.
The two survivors are the coefficient add's negative saturation compare in
one lane (``pimc_pkg.sv``, also left by the draws on release 1.3's lanes),
and ``read_pending`` stuck at 1 in a checkpoint SRAM wrapper. The second
was checked at the monitor's ports with free inputs (``make
unit-equivalence UNIT=pimc_monitor BASE=HEAD`` with the mutated wrapper):
the checker found a difference on ``lane_stage_data``, so the mutant is not
equivalent in a free context, and whether the design's own inputs can
reach that difference was not settled. Both stay in the test plan's list.
Latency 16, sample interval 9 and freeze 2 cycles, as before.

Larger monitor and spectrum reductions (a shared spectrum squarer, the
monitor's squarer pipeline and ratio product) were written but are not in
the frozen RTL, because their proofs against release 1.3 ended undecided.

2 Trials
--------

The table below gives the three trials at a side of 204.12 um: A with
release 1.3's RTL, B with the lane and bank changes only, C with the frozen
RTL. Slacks are the flow's, at SS with scan flops, clock gates, OCV and
uncertainty in; utilization is placed cells and SRAMs over the 30,591 um2
core of the L.

=============================  ====================  ====================  ====================
Figure                         A: release 1.3 RTL    B: lanes and bank     C: RTL freeze
=============================  ====================  ====================  ====================
Synthesized cells, area        90,659, 12,465 um2    84,664, 11,545 um2    81,862, 11,199 um2
Placed utilization of the L    64.4%                 -                     59.7%
Setup after placement          -2.6 ps               +8.3 ps               +10.5 ps
Setup after clock tree         +4.4 ps               -                     +5.9 ps
Setup after global routing     +16.1 ps              -                     +13.8 ps
Hold after routing (FF)        +18.1 ps              -                     +17.5 ps
Global-route edges over the    64 (69 tracks), all   -                     53 (54 tracks), all
adjusted capacity              with free tracks                            with free tracks
=============================  ====================  ====================  ====================

Trial A's worst path at placement ran from the sum's residual to the
monitor's squarer across 143 um of the RX1 half (141 ps of wire). Carried
on to the final layout and timed by the sign-off (``--only
slack,power,ir``), it met setup by 10.1 ps and hold by 18.1 ps, dropped
1.26% of the supply statically, but drew 72.19 mW on the workload, over
release 1.0's 72.07 mW. Without the RTL recovery the side fails both the
placement bar and the power limit.

Trial B's and C's worst paths at placement lie inside a lane: the operand
register through the radix-4 multiplier to ``product_sum`` (818 ps of logic
in C, no long wire). The congestion picture below (wire-density estimate of
C's placement) shows the densest gcells between the two delay-line SRAMs and
along CK0's south edge, and none over the capacity.

.. image:: 019_placement.png

.. image:: 019_congestion.png

A variant of trial C whose synthesis priced period higher (``synthesize
-tradeoff 6`` in place of the speed goal's 3) placed at +12.9 ps but took
120 um2 more cells; it was not used, and the flow's synthesis is unchanged.
Trial C gave the same slack at 4 and 8 threads.

3 Outline
---------

Trial C meets both conditions of the outline rule of Specification 13.2
(at least +10 ps after placement, no overflow in global routing) at the largest side that the area
goal allows, so the outline is fixed there. A smaller side was not tried,
because C is 0.5 ps above the placement bar.

==================================  =============================
Figure                              Release 2.0
==================================  =============================
Bounding box                        204.12 x 204.12 um
Bounding box area                   41,665.0 um2 (85.0%)
Area of the L                       31,248.7 um2
Core of the L                       30,591 um2
Cells, scan and SRAMs at synthesis  17,638 um2, 57.7% of the core
Spare clusters                      94 (12 x 12 grid, 16.83 um)
==================================  =============================

What limits a smaller outline is the lane's multiplier path, which has 10.5
ps at placement whatever the wires, and the clock tree's 5 to 12 ps of
loss after placement that every closed pass has shown.

4 Not run
---------

Trial B was not routed. No smaller side was placed. The trials' hold at
placement comes before the clock tree and its repair and is not judged.
