.. ---------------------------------------------------------------------------
.. 001_first_placement.rst : first synthesis and placement of the RTL
.. ---------------------------------------------------------------------------

Run 001: first synthesis and placement
======================================

The first RTL with K = 6 was synthesized and placed through the flow, with
scan flops swapped in and stitched, clock gates in place, 5% OCV and 27 ps of
setup uncertainty, timed at SS in the functional mode with ideal clocks.

1 Results
---------

The figures of the run are given in the table below. Area is the standard
cell area from the LEF views, without taps and macros.

===========================  =============  =============
Figure                       Synthesis      Placement
===========================  =============  =============
Cells                        106,580        116,162
Registers                    15,368         15,368
Cell area (um2)              14,452         16,256
Worst setup slack (ps)       -225           -35.4
Total negative slack (ps)                   -3,761
Worst hold slack (ps)                       9.1
RVT / LVT / SLVT (%)         79 / 21 / 0    67 / 29 / 4
Box side (um)                               233.28
Utilization over the L                      54.6%
Utilization RX0 / RX1                       54.4% / 54.8%
===========================  =============  =============

The synthesis estimate misses the clock by 225 ps, which places as -35 ps
after timing-driven placement and repair. The worst placed paths are the
lane product (``u_lane.product_high`` to ``u_lane.product``), the basis
generator and the coefficient loop (``u_lane.lane_coef``).

2 Size
------

The design has about twice the planned 50,000 cells. The per-unit counts of
a kept-hierarchy build are in ``build/flow/synth/units.rpt``: a lane takes
about 4,000 cells (twelve lanes, 48,500), the monitor and the spectrum unit
7,000 to 7,400 each per branch, the selector 5,000 per branch and the basis
generator 8,100. The box that 53% over the L gives is therefore 233 um, not
178 um.

3 Threshold voltage
-------------------

The setup repair, once SLVT is allowed, resizes cells on paths that already
met as well; in bring-up runs it left 34 to 35% of the cells in SLVT. The
flow now repairs in RVT and LVT first, then with SLVT, and then moves every
SLVT cell whose worst slack exceeds a falling margin (120 ps down to 25 ps)
back to LVT (``flow/vt.tcl``). The last repair is in RVT and LVT again. This
run ends with 4.1% SLVT, against the limit of 28%.

4 Checks
--------

The placed netlist, with the scan chains stitched, was proved equal to the
RTL in 44 s by the equivalence checker, with ``scan_en`` held at 0 and the
scan outputs removed from both designs.

The early sign-off run on the placed DEF passed lock, taps, exceptions,
constraints and SDC (SIGNOFF PARTIAL, 5 passed), with the asynchronous
resets timed by ``set_max_delay`` alone. The floorplan check passed with
eight chains: seven of 2,153 or 2,154 clk flops and one of 83 reg_clk flops.

Congestion was read only from the placer's estimate (top 1% of the bins at
1.13 of the target); no global route was run, and hold was timed with ideal
clocks only.
