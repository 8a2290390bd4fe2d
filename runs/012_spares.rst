.. ---------------------------------------------------------------------------
.. 012_spares.rst : spare cells for metal-only changes, runs 011 and 012
.. ---------------------------------------------------------------------------

Runs 011 and 012: spare cells
=============================

Release 1.1 held no spare cells, so any functional fix after its base
layers are made would need every mask again. The layout now carries 100
clusters of RVT spare gates and flip-flops over the rows of the L, placed
by a scripted step after the first global placement. The RTL, the bench's
RTL view and the constraints are unchanged. Closure run 012 (a fresh clone
of commit 3153969 in the project's folder, ``THREADS=8 make signoff
SIGNOFF_ARGS=--record`` in one go, 51 minutes) ended SIGNOFF PASS with 28
checks passed, and every own check of ``make signoff`` passed in it.

1 Plan and measured figures
---------------------------

The plan is in the specification, Section 13.4. The table below sets its
figures beside those of the final layout of run 012, as the floorplan check
and the Vt-mix report read them.

==========================================  ==================  ==================
Figure                                      Plan                Run 012
==========================================  ==================  ==================
Reach, logic cell to a whole cluster        at most 15 um       12.78 um
Grid                                        12 x 12, 18.27 um   12 x 12, 18.27 um
Clusters                                    100                 100, all whole
Spare cells (with 200 tie cells)            1,400               1,400
Spare area                                  178 um2, <= 2%      177.9 um2, 1.2%
Spare leakage at SS 100 C                                       1.71 uW (0.6%)
Spare leakage at TT                                             0.16 uW (0.5%)
==========================================  ==================  ==================

By type: 200 SDFHx1, 100 BUFx2, 200 INVx1, 200 NAND2x1, 200 NOR2x1, 100
AOI22x1, 100 OAI22x1, 100 XOR2x2 and 200 TIELOx1. The farthest logic cell
(``rebuffer1571``) lies 12.78 um from a whole cluster in the final layout,
and 12.76 um after placement.

2 Flow changes
--------------

* ``flow/spares.tcl`` (called from ``flow/place.tcl`` after the scan
  stitching) finds the grid from the core, drops centres in the notch,
  moves those within 5 um of an SRAM to the keep-out's edge, and drops the
  8 of 34 moved centres that land within half a pitch of an unmoved one.
  Each cluster takes the nearest free pair of abutting rows, clear of taps
  and macros. The first trial, without the drop rule, placed 108 clusters,
  of which 8 stood beside another along the big SRAMs' edges, as its
  picture showed.
* Spares are FIRM. Gates, ties and tie nets are dont_touch. The flip-flops
  are not, because the tree builder stops on a dont_touch flip-flop; their
  clock and data inputs are tied, so no timed path reaches them. The repair
  steps warned on the tie nets (RSZ-9918: 200 tie outputs left as they are,
  held by dont_touch), as intended. The floorplan check of the final layout
  found every spare at its planned place, master and orientation.
* The own checks learnt the spares. The floorplan check counts them by
  type, measures the reach and fails on a missing cell, a moved spare, a
  driven output or a reach over 15 um (``check-spares-fails`` in CI shows
  all four). The chain check counts spare flip-flops apart (8 chains as
  before, 200 spare flip-flops on none). The Vt-mix and leakage reports
  give spares lines of their own and fail on a spare that is not RVT. The
  equivalence summary counts 200 more stores in the netlist than without
  spares, which nothing reads and so form no compare point (EQUIVALENT,
  813 compare points). The clock and insertion reports count the 200 spare
  clock pins apart and require that no clock reaches them.

Run 011, the first closure attempt (fresh clone of 51ab8a5), failed in
``make signoff`` at the clock report, which found 200 sinks without a clock:
the spare flip-flops. The insertion report would have failed next, since it
required every register clock pin to be a sink. Both were taught about the
spares (commit 3153969), every own check was then run on run 011's layout
and passed, and run 012 started afresh.

3 Against release 1.1
---------------------

The figures of the sign-off and of the own reports, beside those of release
1.1 (run 010):

=====================================  ==============  ==============
Figure                                 Run 010 (1.1)   Run 012
=====================================  ==============  ==============
Setup slack at SS, functional (ps)     +9.9            +10.3
Setup slack at SS, shift (ps)          +7,466.9        +7,478.2
Hold slack at FF (ps)                  +17.9           +18.0
Hold slack at SS (ps)                  +52.4           +47.1
Clock slew at TT, skew (ps)            22.4, 17.6      22.7, 25.8
Power, workload at TT (mW)             71.74           71.82
Leakage at TT, workload (mW)           0.803           0.810
Static IR drop                         1.45%           1.45%
Standard-cell leakage at SS (uW)       274.8           307.3
Standard-cell leakage at TT (uW)       24.8            30.9
Vt mix: SLVT, RVT                      0.1%, 83.6%     1.0%, 85.2%
Placed cells                           101,123         103,074
Cell area (um2)                        14,412.5        14,616.8
Utilization over the L, placed, final  53.7%, 55.6%    54.2%, 56.1%
Wire length (um)                       709,301         720,096
Vias                                   1,109,059       1,123,502
Global-route gcells over capacity      23 (max 3)      27 (max 2)
=====================================  ==============  ==============

The spares themselves cost 1,400 cells, 177.9 um2 and 1.7 uW at SS. The
rest of the change comes from the placement they perturbed. The clock-tree
stage's setup repair, which may still use SLVT, left 1,483 SLVT cells where
release 1.1 left 263 (the worst path after the tree was the SRAM write data
of CK1 in both, at +0.5 ps against +0.8 ps), and 999 stayed after the recovery (147 in 1.1).
They hold 56.4 uW of the 307.3 uW at SS, which is 32.5 uW more than 1.1 and
well within the 511 uW limit. Clock skew grew from 17.6 to 25.8 ps, within
the tree's bound and the sign-off's clock checks. Wire length grew 1.5%,
about 108 um for each cluster, its tie nets and the logic routed round it.
Congestion is alike: 27 gcells over capacity at the first global route,
none after repair, and the routing check clean.

4 Worst paths
-------------

The five worst setup paths of the functional mode at SS, and the five worst
hold paths at FF, from the sign-off's reports of run 012:

======================================================  ===============================================  ========
Start                                                   End                                              Slack ps
======================================================  ===============================================  ========
gen_branch[1].gen_lane[2].u_lane.operand_factor[7]      gen_branch[1].gen_lane[2].u_lane.product_sum     +10.3
gen_branch[1].gen_lane[3].u_lane.delta_q[4]             gen_branch[1].gen_lane[3].u_lane.lane_coef[36]   +10.4
gen_branch[1].u_selector.lane_cand[9]                   gen_branch[1].u_selector.rank_before[23]         +10.4
u_delay.read_address[0]                                 u_basis_gen.product_high[77]                     +10.5
gen_branch[0].gen_lane[0].u_lane.operand_basis[6]       gen_branch[0].gen_lane[0].u_lane.product_sum     +10.6
gen_branch[1].gen_lane[0].u_lane.operand_basis[3]       gen_branch[1].gen_lane[0].u_lane.operand_basis   +18.0
                                                        [11] (hold)
gen_branch[1].gen_lane[3].u_lane.product_carry[0]       gen_branch[1].gen_lane[3].u_lane.product[7]      +18.0
                                                        (hold)
u_basis_gen.a4[28]                                      u_basis_gen.a4[15] (hold)                        +18.7
gen_branch[0].u_spectrum.square_parts_i[38]             gen_branch[0].u_spectrum.square_parts_i[41]      +19.2
                                                        (hold)
u_slot.output_entry[49]                                 u_slot.ring_data[103] (hold)                     +19.3
======================================================  ===============================================  ========

The product_sum ends are bits 17 and 11. No spare lies on or beside a
worst path, since none is timed.

5 Recorded figures
------------------

Run 012 rewrote ``runs/signoff.csv``. Five of its 17 figures moved:

==================  ===========  ===========  ===============================================
Figure              Run 009      Run 012      Why
==================  ===========  ===========  ===============================================
cell_area_um2       14412.5      14616.8      the spares (177.9 um2) and 26 um2 of repair
hold_slack_ns       0.017882     0.01802      another placement, another worst hold path
power_mw            71.7368      71.8169      more SLVT leakage and 1.5% more wire
setup_slack_ns      0.009886     0.010334     another placement; the recovery keeps 10 ps
wire_length_um      709301       720096       tie nets, and logic placed round the clusters
==================  ===========  ===========  ===============================================

The other 12 figures, bench figures among them, are unchanged.

6 Pictures
----------

``012_spares_placement.png`` shows the placed layout (placement stage, run
012's DEF) with each cluster as a red box, drawn 1.5 um larger than it is.
``012_route.png`` is the routed layout with its grid, and
``012_congestion.png`` the wire-density map of the final layout.

.. image:: 012_spares_placement.png

7 Not checked
-------------

* The timing from the views alone (``make views-timing``) was within
  0.4 ps of the sign-off on release 1.1 and is within 3.6 ps on this
  layout (shift setup at SS +3.6 ps, hold at SS +3.3 ps, TT setup +2.3 ps).
  Every row that differs by more than 1 ps is a port path. The port
  budgets count from a reference register at the mean clock arrival. The
  views' standalone SDC names one register chosen over SS, TT and FF
  together (``rank_entering[16]`` of RX0's selector), while the sign-off
  chooses one for each corner alone (``product_sum[16]`` of lane 3 of RX1
  at SS). Both lie at the mean midway arrival, but their late arrivals at
  SS differ by 3.4 ps (411.6 and 415.0 ps), which is the difference seen.
  This is the limit of the standalone SDC that release 1.0 lists.
* No metal-only change was made on this layout, so the procedure of the
  integration notes (Section 7.2) and the frozen check it names are not yet
  exercised.
* The DRC draws of the new layout are in the release record.
