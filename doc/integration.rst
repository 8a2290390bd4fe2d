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
route on M1 to M7 inside the macro, so the chip may route over it on M8 and
M9 only where the macro's own power straps leave room.

3 Power
=======

The macro's supply pins are its M9 straps (``VDD`` and ``VSS``), which the
chip feeds from above. The static drop inside the macro is held to the
specification's 2% per rail, with 3 mW for each 256x64 SRAM and 5 mW for
each 256x128 SRAM (estimates from the typical-only SRAM views). The chip's own
drop to the macro's straps adds to it, so the chip's budget must leave room
for the macro's share.

4 Clocks and timing
===================

``clk`` (1105.92 MHz) and ``reg_clk`` (245.76 MHz) are independent and
asynchronous. Port budgets are counted from the mean clock arrival at the
macro's registers. The budgets below are the chip's side of each interface.

=================  ==============  ===============
Ports              Input delay     Output delay
=================  ==============  ===============
``s_rx_``          360 ps          360 ps
``s_tx_``          320 ps          320 ps
``s_fft_``         450 ps          450 ps
``m_res_``         450 ps          450 ps
``reg_``           1.8 ns          1.8 ns
=================  ==============  ===============

``rst_n`` and ``reg_rst_n`` are asynchronous and are synchronized inside the
macro. Their minimum lengths are given in the interface specification.

5 Test
======

Full scan has eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``). Chains 0
to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. In shift mode both
clocks run at 100 MHz from the tester and ``scan_en`` is 1. The chains
invert, because the kit's scan flip-flop has only an inverted output.

6 Views
=======

``make views`` writes the hand-off views into ``build/views/``: GDS, LEF,
Liberty at the slow and fast corners, the final netlist, SPEF and the SDC of
each mode. Figures that rest on the SRAMs' typical-only Liberty are
estimates.
