.. ---------------------------------------------------------------------------
.. 001_sizing.rst : first synthesis per unit and the choice of K
.. ---------------------------------------------------------------------------

Run 001: size per unit and the choice of K
==========================================

The first full RTL (commit 6ae401d) was synthesized at K = 6 with every
module kept apart, at SS with RVT and LVT cells, 904 ps and every register
kept. The table below gives the cells of each unit, from
``build/flow/synth/units.rpt`` of run 001.

=====================  ===========  ==========  =========  ============
Unit                   Instances    Cells each  Flops      Cells total
=====================  ===========  ==========  =========  ============
Lane                   12           4,042       456        48,504
Monitor                2            8,004       942        16,007
Spectrum               2            7,086       926        14,172
Selector               2            5,119       399        10,238
Basis generator        1            8,414       616        8,414
Register file          1            3,218       742        3,218
Basis power            1            2,653       212        2,653
Sum                    2            2,360       312        4,720
Slot control           1            2,028       562        2,028
Basis bank             2            1,732       864        3,464
Other                                                      3,629
Total                                                      117,047
=====================  ===========  ==========  =========  ============

The flat synthesis of the same RTL gave 106,580 cells and placed 116,162.
Placement therefore adds about 9%. One lane pair (a lane in each branch)
costs about 8,800 placed cells, and the part that does not scale with K about
63,000.

1 Choice of K
-------------

The placed count at K is about 63,000 + 8,800 x K, so K = 6 places about
116,000 cells and K = 12 about 169,000. The value nearest the planned 50,000
is the smallest that the architecture accepts, K = 6, which the design uses.
Even there the block is about twice the plan, because the lane (4,042 cells
against the plan's 2,700) and the control units (about 40,000 against 9,000)
came out larger than estimated.

2 Reductions that followed
--------------------------

The control units were then serialized where the slot and the window leave
time (one squarer per branch, a serial ratio compare, one excess subtractor
for the scan), from 43,100 to 30,100 cells (commit 42cba3d). The lane's
multiplier became a radix-4 stage with sum and carry registers, and its
per-lane estimate accumulators moved into the sum unit (commit 317828d,
flat synthesis estimate 96,500 to 91,600 cells, setup from -51 ps to +1 ps).
The block remains about 1.8 times the planned size, which the outline takes
up at 53% utilization over the L.
