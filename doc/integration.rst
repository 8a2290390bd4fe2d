.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing the PIMC macro on the chip
.. ---------------------------------------------------------------------------

==========================================
PIMC Uplink PIM Canceller: Integration
==========================================

1 Macro
=======

PIMC is one flat ASAP7 hard macro. The chip carries four instances, one per
receive pair of the 8T8R array. Its outline is an L: a square bounding box
whose northeast quarter is left to the transmit DPD block's SRAM corner.
Nothing of PIMC (cells, wires, pins or grid) enters that quarter, so the DPD
block can abut the notch's two inner edges.

2 Pins
======

The pins are placed by side, following the data flow, as the table below
gives.

==============================  ===============================================
Interface                       Side
==============================  ===============================================
Receive in (``s_rx_``)          west edge of the southwest quadrant
Transmit reference (``s_tx_``)  the notch's inner edges near its corner: TX0
                                on the vertical edge, TX1 on the horizontal one
FFT return (``s_fft_``)         south
Residual out (``m_res_``)       south
Register port (``reg_``)        north
Clocks, resets, scan            north
==============================  ===============================================

Signal pins on the west edge and on the notch's vertical edge are on M4, and
those on the north and south edges and on the notch's horizontal edge are on
M5, each on the layer's track grid and wholly inside the outline. Signals
route on M1 to M7 inside the macro, and M8 and M9 carry only its supply grid
(Section 3).

Release 2.0 keeps the sides and the order of release 1.3's pins on its
smaller outline (204.12 um box, notch corner at 102.06 um). The table below
gives the stretch of each group, read from the floorplan of run 020, in um
from the southwest corner of the bounding box. Within a group the pins are
spread evenly in the order of their bits.

================================  ====  =====  ==================  ==================
Group                             Pins  Layer  x (um)              y (um)
================================  ====  =====  ==================  ==================
Receive in (``s_rx_``)            66    M4     0.042               41.676 to 60.396
FFT return (``s_fft_``)           76    M5     20.556 to 42.156    0.042
Residual out (``m_res_``)         74    M5     44.460 to 65.484    0.042
TX0 valid and ready               2     M4     101.860             104.220 to 104.508
TX0 data (``s_tx_tdata[31:0]``)   32    M4     101.860             104.796 to 113.724
TX1 data (``s_tx_tdata[63:32]``)  32    M5     104.220 to 113.148  101.860
Register port, clocks, resets     85    M5     20.076 to 89.436    204.078
Scan (``scan_``)                  17    M5     90.060 to 99.564    204.078
================================  ====  =====  ==================  ==================

On the north edge the register port's request, write flag, address and write
data come first, then ``reg_clk``, ``reg_rst_n``, ``clk`` and ``rst_n``
(x = 68.028 to 69.804 um), then the acknowledge and read data, with the
stretch above CK0 left clear of pins.

3 Power
=======

3.1 Supply straps
-----------------

The macro's supply pins are its M9 straps, which alternate between ``VSS``
and ``VDD`` across the L. The table below gives them as read from the special
nets of the final layout of release 2.0 (run 020), with centre lines in um
from the southwest corner of the bounding box.

=======  =====  =========  ======  =======  ============================  =====
Net      Layer  Direction  Width   Pitch    Centre lines (x)              Count
=======  =====  =========  ======  =======  ============================  =====
``VSS``  M9     vertical   1.6 um  21.6 um  3.08 + 21.6 k um, k = 0 to 9  10
``VDD``  M9     vertical   1.6 um  21.6 um  5.68 + 21.6 k um, k = 0 to 9  10
=======  =====  =========  ======  =======  ============================  =====

The grid places the first strap's centre 2.0 um from the core boundary, which
is 1.08 um inside the outline, and each ``VDD`` strap 1.0 um beyond the edge
of its ``VSS`` neighbour. The straps of the southeast quadrant end 1 um below
the notch, so the straps have the two lengths below.

==================  ===========  ===========  ===================  ===================
Straps              ``VSS`` k    ``VDD`` k    Centre lines (x)     Extent (y)
==================  ===========  ===========  ===================  ===================
West half           0 to 4       0 to 4       3.08 to 92.08 um     1.071 to 203.049 um
Southeast quadrant  5 to 9       5 to 9       111.08 to 200.08 um  1.071 to 101.060 um
==================  ===========  ===========  ===================  ===================

Release 1.3's box of 221.40 um held 11 ``VSS`` and 10 ``VDD`` straps on the
same pitch, the west ones up to 220.329 um and the southeast ones up to
109.700 um. Inside the macro the grid goes on down through horizontal M8
straps of the same width and pitch, M7, M6 and M5 straps and the M1 and M2
rails, and the M8 straps join the M9 straps of each net.

3.2 Connection to the chip's grid
---------------------------------

The kit has one routing layer above M9, Pad, which runs horizontally. The
chip's grid feeds the macro through Pad straps of both nets that cross the M9
straps, with V9 cuts wherever the nets agree. A Pad strap between y = 1.071
and 101.060 um crosses all 20 straps, and one above the notch's lower edge
(y = 102.06 um) crosses only the ten straps of the west half.

The sign-off computes the drop inside the macro with every strap held at the
supply along its whole length, so the drop along a strap between two of the
chip's feeds comes on top of it. With the workload's current spread evenly
over the ``VDD`` straps, that drop is

.. code-block:: text

   supply current             70.3 mW / 0.7 V                       = 100 mA
   VDD strap length           5 x 202.0 um + 5 x 100.0 um           = 1,510 um
   current per um of strap    100 mA / 1,510 um                     = 66 uA/um
   strap resistance           8.9 mOhm/sq / 1.6 um                  = 5.6 mOhm/um
   drop midway between feeds s apart = 66 uA/um x 5.6 mOhm/um x s^2 / 8

which is 22 uV for s = 21.6 um, and 1.9 mV (0.27% of the supply) for a west
strap fed only at its two ends. The chip's Pad straps of each net must
therefore cross the L at most 21.6 um apart, the macro's own M8 pitch, from
y = 1.071 um to the top of the west straps, so that every M9 strap is fed at
least every 21.6 um along its length.

3.3 Static drop
---------------

The static drop inside the macro is held to the specification's 2% per rail,
with 3 mW for each 256x64 SRAM and 5 mW for each 256x128 SRAM (estimates from
the typical-only SRAM views). The sign-off of release 2.3 (run 029) gives
1.20% (8.4 mV) on ``VDD`` at 60.1 mW, against 1.19% (8.3 mV) at 60.9 mW in
release 2.2, 1.22% (8.5 mV) at 60.3 mW in release 2.1, 1.25% (8.8 mV) at
70.3 mW in release 2.0 and 1.45% (10.2 mV) at 71.8 mW in release 1.3. The chip's own drop to the macro's straps adds to it, so the
chip's budget must leave room for the macro's share.

3.4 Power
---------

The macro has one supply pair, so all of its power is drawn on ``VDD`` and
returned on ``VSS``. On the workload at TT it draws 60.14 mW (run 029), an
estimate, because it rests on the SRAMs' typical-only views and the fixed
SRAM estimates of the specification (Section 12.5). The table below gives
the share of each unit, in mW, from the power report of that layout.

=========================  ======
Unit                       mW
=========================  ======
SRAMs (Liberty)            18.676
SRAM estimates             22.000
Lanes (12)                 9.587
Clock tree of several      2.116
units
Basis generator            1.590
Monitor (2)                1.480
Sum (2)                    1.282
Selector (2)               0.896
Spectrum (2)               0.697
Basis power                0.620
Slot and residual queue    0.306
Basis bank                 0.262
Crossing and resets        0.202
NLMS control (2)           0.185
Delay line                 0.142
Register file              0.081
Ports                      0.015
Total                      60.137
=========================  ======

4 Clocks and timing
===================

4.1 Clocks
----------

``clk`` (1105.92 MHz) and ``reg_clk`` (245.76 MHz) are independent and
asynchronous. The macro has its own tree for each, rooted at its clock pin.

4.2 Insertion delay
-------------------

The chip's clock tree must treat each clock pin of the macro as one sink
whose insertion delay is the mean given below, so that the edge reaches the
macro's registers together with the chip's own. The table gives the arrival
of the rising edge at the sinks in ps, counted from the macro's clock pin.
It was measured on the layout of release 2.3 (run 028, the same layout as
run 029) with the extraction that the sign-off reads, the functional
constraints and propagated clocks, one corner to a session. Each arrival is
taken midway between the early and the late arrival, as the port budgets
take it.

===========  ========================  ======  =======  =======  =======  =======  =======  =======
Clock        Sinks                     Count   SS min   SS mean  SS max   FF min   FF mean  FF max
===========  ========================  ======  =======  =======  =======  =======  =======  =======
``clk``      flip-flops, ungated       1,381   359.9    370.4    377.4    203.7    208.2    214.5
``clk``      flip-flops behind a gate  10,090  358.3    367.5    381.9    195.9    205.4    217.8
``clk``      SRAM clock pins           6       371.7    379.3    387.4    211.4    216.5    223.8
``clk``      all sinks                 11,477  358.3    367.9    387.4    195.9    205.8    223.8
``reg_clk``  flip-flops, ungated       87      114.5    115.1    115.7    61.4     62.4     63.4
===========  ========================  ======  =======  =======  =======  =======  =======  =======

The chip's tree needs no change from releases 2.0 to 2.2: the mean ``clk``
insertion over all sinks is within 10 ps of release 2.0's (377.6 ps at SS
and 204.7 ps at FF over 11,181 sinks), at -9.7 ps at SS and +1.1 ps at FF.
``make insertion-report`` fails where either mean moves further than 10 ps
from the figures of a table of release 2.0's reports
(``tests/cases/insertion_2_0.tsv``, written by
``scripts/insertion_table.py``). The ``reg_clk`` tree has three levels
since release 2.2, against two before, and its mean is 115.1 ps at SS and
62.4 ps at FF (81.4 and 44.0 ps in release 2.1, 108.2 and 58.4 ps in
release 2.2). No target bounds it, but a chip that balanced its ``reg_clk``
tree to an earlier release's figure must add the difference.

The sinks are the clock pins of every flip-flop, on ungated branches and
behind the 206 clock gates, and of the six SRAMs. The clock gates pass the
clock on and are part of the tree, so they are not sinks. The 188 spare
flip-flops have their clock input tied and are not sinks (Section 7). No
``reg_clk`` branch is gated. The spread from minimum to maximum is the
macro's own skew, 29.1 ps for ``clk`` at SS. The port budgets count from
the mean over the flip-flops alone, which differs from the mean over all
sinks by less than 0.1 ps. The shift mode has the same tree and the same
arrivals. The flow's clock report gives the late arrival, with the 5% late
derate, and so reads higher (395.4 ps mean for ``clk`` at SS). ``make
insertion-report`` repeats the measurement and writes one table a corner
beside the final layout.

4.3 Port budgets
----------------

Port budgets are counted from the mean clock arrival at the macro's
registers. The budgets below are the chip's side of each interface.

=================  ==============  ===============
Ports              Input delay     Output delay
=================  ==============  ===============
``s_rx_``          360 ps          360 ps
``s_tx_``          320 ps          320 ps
``s_fft_``         450 ps          450 ps
``m_res_``         450 ps          450 ps
``reg_``           1.8 ns          1.8 ns
=================  ==============  ===============

4.4 Resets
----------

``rst_n`` and ``reg_rst_n`` are asynchronous inputs, each sampled by a
two-flop synchronizer on its own clock. The macro's flip-flops have no
asynchronous reset, so a reset acts only through edges of its clock, which
must run while the reset is low. The table below gives the minimum length of
each reset.

===============  ===========  ============  ==================  ======================
Reset            Clock        Minimum low   At nominal period   Takes effect within
===============  ===========  ============  ==================  ======================
``rst_n``        ``clk``      16 cycles     14.47 ns            3 ``clk`` cycles
``reg_rst_n``    ``reg_clk``  128 cycles    520.83 ns           3 ``reg_clk`` cycles
===============  ===========  ============  ==================  ======================

The 16 ``clk`` cycles cover the synchronizer and every pipeline of the
``clk`` domain, including its side of the register crossing. The 128
``reg_clk`` cycles are longer than the longest access in the ``clk`` domain,
a spectrum access during a window scan, together with the acknowledge's round
trip through the crossing, so an access in flight has ended and its
acknowledge has fallen before the register domain leaves reset. The two
resets may rise in either order.

The register front end keeps a flag without reset that marks a request as
accepted, so that a request held through a register reset is performed
once. The flag clears in any ``reg_clk`` cycle with ``reg_req`` low, so the
chip's register master must hold ``reg_req`` low for at least one
``reg_clk`` cycle after power-up, with ``reg_clk`` running, before its first
request (interface, Section 5.2).

5 Test
======

5.1 Scan chains
---------------

Full scan has eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Chains 0
to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. In shift mode both
clocks run at 100 MHz from the tester and ``scan_en`` is 1. The chains
invert, because the kit's scan flip-flop has only an inverted output. The
table below gives the chain lengths in flip-flops. Release 1.3 stitched its
two new flip-flops into chain 4 (Section 7.3), and release 2.0, with 1,518
fewer flip-flops, stitches its chains anew. Release 2.1 adds 52 flip-flops
(the strobes of its gates) and stitches its chains anew; a gated register
shifts because every gate's test enable is ``scan_en``. Release 2.2 adds
212 ``clk`` and 4 ``reg_clk`` flip-flops, and release 2.3 another 32 ``clk``
flip-flops, and each stitches its chains anew.

=======  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Chain    Release 1.2  Release 1.3  Release 2.0  Release 2.1  Release 2.2  Release 2.3  Clock
=======  ===========  ===========  ===========  ===========  ===========  ===========  ===========
0 to 3   1,813 each   1,813 each   1,597 each   1,604 each   1,635 each   1,639 each   ``clk``
4        1,813        1,815        1,597        1,604        1,635        1,639        ``clk``
5        1,813        1,813        1,597        1,604        1,635        1,639        ``clk``
6        1,813        1,813        1,593        1,603        1,629        1,637        ``clk``
7        83           83           83           83           87           87           ``reg_clk``
=======  ===========  ===========  ===========  ===========  ===========  ===========  ===========

5.2 Scan enable
---------------

``scan_en`` drives the scan enable of every flip-flop and the test enable of
every clock gate. It is timed in the functional mode only, since the shift
mode holds it at 1. The tester changes it only between shift and capture,
while both clocks run at the shift rate. Every path from the port to an
enable pin is bounded by two ``clk`` periods (1808.4 ps) from the clock edge
at the macro's clock pin. That time includes the clock's mean insertion delay
and the chip's input delay of 450 ps. The bound is a maximum delay that
ignores the latency of the capturing clock, not a multicycle path. The table
below gives the tester's window, in time after an active edge of either clock
at the macro's clock pin.

=====================================================  ======================================
Event                                                  Time after the edge
=====================================================  ======================================
Earliest change of ``scan_en`` (hold is checked)       the mean insertion delay (Section 4.2)
Latest change of ``scan_en``                           the mean insertion delay + 450 ps
``scan_en`` settled at every enable pin                1808.4 ps
Next active edge of either clock, at the earliest      1808.4 ps
=====================================================  ======================================

A shift period of 10 ns leaves more than 8 ns beyond the bound. One ``clk``
period, the bound of the crossings, would count the input delay and the
tree's mean latency against 904.2 ps and leave less than 100 ps for the
buffer tree that reaches some 11,300 enable pins (12,800 in release 1.3). At SS the latest enable
pin of run 006 settles 1505.6 ps after the edge, 248.5 ps inside the bound
less the flip-flop's setup time.

6 Hand-off views
================

The hand-off views of release 2.0 are written by ``make views`` into
``build/views/``, from the final layout (``build/flow/final/``), which the
make variable ``LAYOUT_STAGE`` names (``final`` by default, ``patch`` where
``eco/`` holds a metal-only change). The table below lists each file with
its source. The final database is ``pimc.odb`` of that stage, and
``pimc_views.sha256`` holds a checksum of every view.

=============================  ==============================================  ==========================================
File                           Contents                                        Made from
=============================  ==============================================  ==========================================
``pimc.gds``                   merged layout, notch empty                      final stage's merged GDS
``pimc.lef``                   abstract                                        final database
``pimc_ss.lib``                timing model at SS (0.63 V, 100 C)              final database, ``pimc.spef``, SS Liberty
``pimc_tt.lib``                timing model at TT (0.70 V, 25 C)               final database, ``pimc.spef``, TT Liberty
``pimc_ff.lib``                timing model at FF (0.77 V, 0 C)                final database, ``pimc.spef``, FF Liberty
``pimc.v``                     final netlist with scan, every instance,        final database
                               supply connections included
``pimc_sim.v``                 netlist for simulation and timing, without      final database
                               the fill and tap cells
``pimc.spef``                  parasitics of the routed layout, one            open extractor on the final layout
                               extraction with the kit's rules; serves SS,
                               TT and FF
``pimc_func.sdc``              standalone constraints of the functional mode   ``constraints/pimc.sdc``, resolved on the
                                                                               final database at SS, TT and FF
``pimc_shift.sdc``             standalone constraints of the shift mode        ``constraints/pimc_shift.sdc``, resolved
                                                                               on the final database at SS, TT and FF
``pimc_vt_mix.rpt``            threshold-voltage mix and leakage of the        final stage, by ``make vt-report``
                               final layout
=============================  ==============================================  ==========================================

Every file is made by ``make views``, which then runs ``make check-abstract``.
``make views-timing`` times the views afterwards (Section 6.4).

The abstract of every release from 2.0 on must equal release 2.0's in size, outline, every pin's direction, layer and rectangle, the
supply straps and the obstructions. ``make signoff`` compares the abstract
with a table of release 2.0's (``make check-abstract-match``), which
``scripts/abstract_table.py`` wrote from that release's LEF, and fails on
any difference.

6.1 Abstract and GDS
--------------------

The abstract blocks the implant layers and M1 to M7 over the whole L, as two
rectangles each. Above M7 only the grid is blocked, so the chip can route on
M8 and M9 between the macro's straps. The table below gives what the
abstract holds on each layer.

==================  ==========================================================
Layer               Abstract
==================  ==========================================================
Implants, M1 to M7  blocked over the L
M4                  signal pins on the west edge and the notch's vertical edge
M5                  signal pins on the north and south edges and the notch's
                    horizontal edge
M8                  blocked by the supply straps only (1.6 um wide)
M9                  supply pins ``VDD`` and ``VSS``, the M9 straps
Pad                 free
==================  ==========================================================

``make check-abstract`` fails if any shape of the abstract or of the GDS, on
any layer and at any level of the hierarchy, covers part of the notch, or if
a GDS shape leaves the box. A shape that only touches the notch's edges
passes. It also fails on a signal pin off M4 and M5, a supply pin off M9, or
a blockage on M8 or M9 wider than a strap. Streamed from the DEF, the
layout has two markers over the notch, the square die area and the notch's
placement blockage, so the merge of the final and patch stages draws the die area as
the L and leaves the blockage marker out.

The abstract of release 2.3 equals release 2.0's: the same size and
outline, every pin with its direction, layer and rectangles, the 20 M9
strap rectangles and the 46 obstructions. ``make check-abstract-match``
compares the LEF of ``make views`` with a table of release 2.0's abstract
(``tests/cases/abstract_2_0.tsv``, written by ``scripts/abstract_table.py``
from release 2.0's rebuilt LEF) and fails on any difference, and ``make
signoff`` runs it. Runs 028 and 029 found no difference, so the chip's
floorplan takes release 2.3 in place of any release from 2.0 on unchanged.

6.2 Timing models
-----------------

Each timing model is written in a session that loads its corner alone,
because with several corners loaded the fast model takes the slow
clock-to-output delay. The session reads the functional SDC without its
``set_driving_cell`` lines, since the driving cell's delay would otherwise be
counted into every arc. The models are written with the SDC's derates in
force. They leave out the path exceptions that end on a clock, so they can be
tighter than the macro at the ports that such exceptions cover. The SRAMs
have a typical view only, so every corner's model uses it under the SDC's
wider SRAM derate.

6.3 Constraints and parasitics
------------------------------

In the project's SDC, port budgets count from the mean clock arrival at the
registers, which a sourced helper of the sign-off installation computes for
each layout. The standalone SDC of each mode names instead the register clock
pin that the helper chose as reference for each clock, with SS, TT and FF
loaded together, and sets the clocks propagated. The file can then be read
without the sign-off installation, but it fits only this layout. The sign-off
run picks the reference in each corner's session, so its pin can differ by
corner, and port paths can differ from it by a few picoseconds.

The kit has one set of extraction rules, so one SPEF, ``pimc.spef``, serves
every corner that the sign-off times: SS, TT and FF. With several corners in
one session, read it once for each (``read_spef -corner``). It is made by
OpenROAD's extractor with the kit's rules and the kit's via resistances on
the cut layers, as the sign-off extracts. The layout tool's own extraction
read port paths up to 10 ps better than the sign-off.

6.4 Timing from the views
-------------------------

``make views-timing`` times the layout of the views from the views alone, once for
each mode at SS, TT and FF, in a session that reads ``pimc_sim.v``,
``pimc.spef``, the standalone SDC of the mode and the kit's Liberty of the
corner, and no LEF or database of the flow. It writes the worst setup and
hold slack of each session to ``build/views_timing/views_timing.rpt``, beside
the slack of the sign-off run named by ``SIGNOFF_REPORT``, which must have
read the same DEF. ``make views`` leaves that folder alone. A missing
view, session table or SS or FF sign-off figure fails. Where the sign-off
report has no TT slack, the TT rows are printed without it and the report
says that they are not compared. The table below gives the figures of the
release 2.0 layout, timed in closure run 020 against that run's sign-off
report.

=====  ======  ======  ==========  =============
Mode   Corner  Check   Views (ps)  Sign-off (ps)
=====  ======  ======  ==========  =============
func   SS      setup   10.0        10.0
func   SS      hold    49.3        49.7
func   TT      setup   133.3       135.2
func   TT      hold    28.8        29.2
func   FF      setup   197.7       199.7
func   FF      hold    17.5        17.5
shift  SS      setup   7,537.3     7,537.9
shift  TT      setup   7,679.0     7,679.1
shift  FF      hold    17.5        17.5
=====  ======  ======  ==========  =============

Both read the same extraction, and every row is within 2.0 ps. The rows
that differ by more than 1 ps are TT and FF setup paths into the spectrum's
accumulators, whose budgets count from a reference register at the mean
clock arrival. The standalone SDC names one such register for all three
corners (Section 6.3), and the sign-off chooses one for each corner alone.
Release 1.3's rows (release run 017) were within 3.6 ps.

7 Spare cells
=============

7.1 Placement
-------------

The layouts of releases 2.0 to 2.3 carry 94 clusters of spare cells for
metal-only changes, on a grid of 16.83 um over the rows of the L
(specification, Section 13.4); releases 1.1 to 1.3 carried 100 on a grid of
18.27 um. Releases 2.1 to 2.3 keep the grid and the cluster contents of
2.0.
Every logic cell lies within 15 um of a whole cluster. Each cluster holds
the cells below in two abutting rows, all RVT.

==============  =====================  ======================================
Cell            In each cluster        Instance names
==============  =====================  ======================================
``SDFHx1``      2                      ``spare_cNNN_flop_0``, ``_flop_1``
``BUFx2``       1                      ``spare_cNNN_buf_0``
``INVx1``       2                      ``spare_cNNN_inv_0``, ``_inv_1``
``NAND2x1``     2                      ``spare_cNNN_nand2_0``, ``_nand2_1``
``NOR2x1``      2                      ``spare_cNNN_nor2_0``, ``_nor2_1``
``AOI22x1``     1                      ``spare_cNNN_aoi22_0``
``OAI22x1``     1                      ``spare_cNNN_oai22_0``
``XOR2x2``      1                      ``spare_cNNN_xor2_0``
``TIELOx1``     2                      ``spare_cNNN_tie_0`` (flip-flop row),
                                       ``spare_cNNN_tie_1`` (gate row)
==============  =====================  ======================================

Every spare input, the flip-flops' clock included, is on the tie net of its
row (``spare_cNNN_tielo_0`` or ``_1``), and every output is open. The spare
flip-flops are on no scan chain and off the clock tree, so the chains of
Section 5.1 and the insertion delays of Section 4.2 are those of the
design. This holds for every spare that no change has used; Section 7.3
lists those that release 1.3 used on its base. The placement step writes the plan (``build/flow/place/spares.tsv``:
cluster, instance, cell, place and orientation), and the floorplan check of
the final layout holds every spare to it. The spares appear in the views as
ordinary instances. They add 188 sequential cells to the netlist that no
timing arc reaches, since their clocks are constant.

7.2 Metal-only changes
----------------------

A metal-only change starts from the released database and keeps every
cell, tap and filler in place. It is written as a patch table (``eco/`` in
the repository) and applied by the patch stage (``make patch``), which
writes its own stage folder so that the released database stays the start
of the frozen check. The table has one row for every pin of every spare
that the change uses, with the net that the pin goes to and the part of
the RTL change that it serves. Pins of design cells may only move onto nets
that a used spare drives: the scan input after a new flip-flop, or the data
input of a register that takes the new logic. An input of a used spare that
the fix leaves idle is listed on its tie net.

* A spare gate's inputs leave the tie net for the nets of the fix, and its
  output is taken to the new loads.
* A spare flip-flop's clock input leaves the tie net for the nearest leaf
  net of its clock (a ``clknet_leaf`` net of ``clk``, or the output net of
  the clock gate whose enable the new register shares). It is stitched into
  the nearest chain in front of a flip-flop on the same leaf: its scan
  input takes the net that fed that flip-flop's scan input, its ``QN``
  feeds that scan input, and its ``SE`` pin joins that flip-flop's
  ``scan_en`` buffer net. The chain grows by one, and the scan check reads
  the new length from the patched netlist.
* The stage first holds the released final DEF to its digest and stops on
  any difference. It stops on a spare that is already used, on an output of
  a cell that is not a spare, and on a spare input left on no net. It
  clears dont_touch on the spares and tie nets that it uses and on nothing
  else, since the layout tool refuses to reconnect them otherwise.
* A net that lost a pin is routed anew on M2 to M4, because its old wire
  still reaches that pin. A new net is routed on M2 to M4 as well. A net
  that only gained a pin keeps its wire and gets a branch. Every other net
  is held while the router works, because the router moves neighbours to
  make way otherwise.

Release 1.3, the first such change, showed that M1 and V1 change with every
patch: a spare's pins lie on M1, and each via that reaches them adds an M1
enclosure. It also changed M5 to M7 on seven nets whose branches found M2 to
M4 full near the spares. Holding those nets to M2 to M4 made the router
route them anew and remove their upper wires, and blockages on M5 to M7
over the die made it reroute about 28,000 held nets, so neither is used.
The grid on M8 and M9 and the vias V7 and V8 stayed as released.

The change is judged by the sign-off's frozen check against the released
final DEF, with ``base_layers``, ``placement``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` kept and the layers that the
change leaves untouched listed, and with each new flip-flop under
``except`` for ``clock_tree``, since it adds a sink. The netlist is compared
with the changed RTL by the equivalence checks, and timing, DRC and LVS are
signed off again. Each such change is a release of its own. A further
change adds a table behind the first in ``PATCH_TABLES``, and the stage
refuses any spare that an earlier table used.

7.3 Spares used and left
------------------------

Release 2.0 folded release 1.3's change into the RTL and placed its spares
anew, so none of its 1,316 spare cells (188 flip-flops, 940 gates and
buffers, 188 tie cells) is used. The rest of this section records release
1.3's change on the base of release 1.2.

Release 1.3 made the residual saturation flag (specification, Section 8.5)
from 20 spares of six clusters, by the patch table ``eco/patch.tsv`` of
commit 2a7a648. The
table below counts them by cell.

==============  ====  ======
Cell            Used  Left
==============  ====  ======
``SDFHx1``      2     198
``BUFx2``       1     99
``INVx1``       4     196
``NAND2x1``     6     194
``NOR2x1``      4     196
``AOI22x1``     0     100
``OAI22x1``     3     97
``XOR2x2``      0     100
``TIELOx1``     0     200
==============  ====  ======

The two flip-flops, ``spare_c072_flop_0`` (RX0) and ``spare_c073_flop_0``
(RX1), are clocked from ``clknet_leaf_278_clk`` and ``clknet_leaf_271_clk``
and stand in chain 4 in front of ``trip_count[4]`` of RX0's monitor and
``last_complete[1]`` of RX1's monitor. The gates stand in clusters c023,
c036, c072, c073, c078 and c083, each near the nets that it reads. A later
change on release 1.3's layers must not use these 20 cells.
