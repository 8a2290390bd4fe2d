.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and resets of the PIMC block
.. ---------------------------------------------------------------------------

================================
PIMC Uplink PIM Canceller: Ports
================================

1 Ports
=======

The block has four AXI4-Stream interfaces of 64 bits on ``clk``, a request
and acknowledge register port on ``reg_clk``, and scan ports. The table below
lists every port.

================  =====  ===  =======  ==========================================
Port              Width  Dir  Clock    Function
================  =====  ===  =======  ==========================================
``clk``           1      in   none     core clock, 1105.92 MHz
``rst_n``         1      in   none     core reset, active low, asynchronous
``reg_clk``       1      in   none     register clock, 245.76 MHz
``reg_rst_n``     1      in   none     register reset, active low, asynchronous
``s_rx_tdata``    64     in   clk      RX0 in 31:0, RX1 in 63:32
``s_rx_tvalid``   1      in   clk
``s_rx_tready``   1      out  clk
``s_tx_tdata``    64     in   clk      TX0 in 31:0, TX1 in 63:32
``s_tx_tvalid``   1      in   clk
``s_tx_tready``   1      out  clk
``s_fft_tdata``   64     in   clk      one subcarrier of RX0 (31:0) and RX1
``s_fft_tuser``   9      in   clk      RB index, 0 to 272
``s_fft_tlast``   1      in   clk      last subcarrier of an FFT symbol
``s_fft_tvalid``  1      in   clk
``s_fft_tready``  1      out  clk
``m_res_tdata``   64     out  clk      residual of RX0 (31:0) and RX1
``m_res_tuser``   8      out  clk      per-sample status, Section 2.3
``m_res_tvalid``  1      out  clk
``m_res_tready``  1      in   clk
``reg_req``       1      in   reg_clk  request level
``reg_we``        1      in   reg_clk  write when high
``reg_addr``      12     in   reg_clk  word address
``reg_wdata``     32     in   reg_clk  write data
``reg_ack``       1      out  reg_clk  acknowledge level
``reg_rdata``     32     out  reg_clk  read data, valid while ``reg_ack`` is high
``scan_en``       1      in   shift    scan shift enable, 0 in function
``scan_in``       8      in   shift    chain inputs
``scan_out``      8      out  shift    chain outputs
================  =====  ===  =======  ==========================================

Every 32-bit lane holds I in its low 16 bits and Q in its high 16 bits, each
Q1.15.

2 Streams
=========

2.1 Handshake
-------------

All four streams are sampled at the rising edge of ``clk``. A transfer
happens in a cycle in which TVALID and TREADY are both high at the edge, and
TDATA, TUSER and TLAST are taken at that edge. A source keeps TVALID and its
payload stable from the cycle it raises TVALID until the transfer. The block
follows the same rule on ``m_res``. No TREADY of the block depends
combinationally on a TVALID.

2.2 Receive and transmit
------------------------

``s_rx_tready`` and ``s_tx_tready`` are always equal. They are high for one
cycle at a time, only after both TVALIDs were high in the previous cycle, so
a receive beat and a transmit beat are always accepted together as one
sample. In a sustained stream with ``m_res_tready`` held high, one sample is
accepted every 9 cycles. The transmit beat of sample ``n`` enters the delay
line, and the receive beat of sample ``n`` is cancelled with the bases of
transmit samples ``n - D`` to ``n - D - 3``.

2.3 Residual out
----------------

The residual of sample ``n`` is offered 16 cycles after sample ``n`` was
accepted when no earlier beat is waiting, so the latency from receive accept
to ``m_res_tvalid`` is 16 cycles. The block queues up to four beats and stops
accepting samples while four are queued or in flight. ``m_res_tuser`` carries
the status below.

===  ======================================================
Bit  Meaning
===  ======================================================
0    RX0 frozen at this sample (trip freeze or host freeze)
1    RX1 frozen at this sample
2    RX0 residual saturated (I or Q)
3    RX1 residual saturated (I or Q)
4    RX0 trip taken with this sample as its trip sample
5    RX1 trip taken with this sample as its trip sample
6    update sample (sample index even)
7    0
===  ======================================================

2.4 FFT return
--------------

Each beat carries the same subcarrier of both branches. ``s_fft_tuser``
gives its RB. Beats of one symbol may come in any RB order and any number per
RB, and ``s_fft_tlast`` marks the symbol's last beat. A beat with an RB above
272 is accepted and has no effect. ``s_fft_tready`` rises again four cycles
after a beat unless a scan or a host spectrum access is due, so the block
takes at most one beat every four cycles. ``s_fft_tready`` is low from the
beat that ends a window until the scan has ended, at most 400 cycles later,
and while a host spectrum access is in progress.

3 Register port
===============

3.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable, and only while ``reg_ack`` is low.
2. The block performs the access and raises ``reg_ack``. On a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is high.
3. The host drops ``reg_req``. The fields may change from the next cycle.
4. The block drops ``reg_ack``.

The table below gives the longest time from ``reg_req`` high to ``reg_ack``
high, with both domains out of reset.

==================================  ==========================
Access                              Limit (``reg_clk`` cycles)
==================================  ==========================
Register                            8
Coefficient SRAM window (CK0, CK1)  10
Spectrum SRAM window (SP0, SP1)     100
==================================  ==========================

A register write takes effect at the end of its access cycle (Specification,
Section 9), so at the latest from the first slot that starts after
``reg_ack`` rises. A ``CKPT_INTERVAL`` write is used from the first slot
that starts 21 cycles or more after its access cycle (Specification, Section
8.4). Accesses to unmapped addresses are acknowledged, read as
zero and write nothing.

3.2 Register map
----------------

Addresses are word addresses. The table below lists the settings and status
shared by both branches. Access RW is read and write, RO is read only.

========================  ======================  ==========  ==============================  =======================================
Address                   Name                    Access      Reset                           Fields
========================  ======================  ==========  ==============================  =======================================
0x000                     ``ID``                  RO          0x50494D43                      block identifier
0x001                     ``CONFIG``              RO          K                               3:0 ``K``
0x002                     ``STATUS``              RO          0                               0 memories cleared
0x003                     ``SAMPLE_COUNT``        RO          0                               31:0 slots started since clearing
0x004                     ``DELAY``               RW          1                               9:0 ``D``; a write below 1 gives 1 and
                                                                                              above 512 gives 512
0x005                     ``MU``                  RW          8                               4:0 step shift
0x006                     ``WINDOW_SYMBOLS``      RW          1                               7:0 FFT symbols per window; 0 gives 1
0x007                     ``MON_WINDOW_LOG2``     RW          10                              4:0 ``w``; clamped to 4 to 20
0x008                     ``CKPT_INTERVAL``       RW          1024                            15:0 samples between checkpoints; 0 off
0x009                     ``GROUP_ENABLE``        RW          0x3F                            5:0 one bit per group
0x00A                     ``GROUP_FORCE``         RW          0                               5:0 group counts as over threshold
0x00B                     ``PRIORITY``            RW          0x2C688                         3r+2:3r group of rank r, r = 0 to 5
0x010+4g                  ``RB_RANGE_g``          RW          0x01100000                      8:0 ``RB_LO``, 24:16 ``RB_HI``
0x011+4g                  ``THRESHOLD_g``         RW          0xFFFFFFFF                      31:0
0x012+4g                  ``RELEASE_g``           RW          0                               19:0
========================  ======================  ==========  ==============================  =======================================

In ``PRIORITY`` a group number above 5 is skipped, and a group listed twice
counts at its first rank. Each branch has the registers below at base
``0x040`` (RX0) and ``0x080`` (RX1).

======  ==============  ======  =======  =========================================
Offset  Name            Access  Reset    Fields
======  ==============  ======  =======  =========================================
0x00    ``BR_CONTROL``  RW      0        0 host freeze
0x01    ``BOUND``       RW      0xFFFF   15:0 residual bound
0x02    ``RATIO``       RW      0        7:0 ratio, four fraction bits; 0 off
0x03    ``COEF_LIMIT``  RW      0        19:0 coefficient limit; 0 off
0x04    ``BR_STATUS``   RO/W1C  0x10000  0 frozen, 1 restoring, 2 refused write
                                         (write 1 clears), 3 scan result waiting,
                                         4 swap engine busy, 5 checkpoint
                                         in progress, 6 residual saturated
                                         (write 1 clears), 10:8 newest good
                                         entry, 23:16 good entries
0x05    ``TRIP_COUNT``  RO      0        15:0 trips taken, wrapping
0x06    ``SELECTION``   RO      0        5:0 admitted, 13:8 update
0x07    ``LAST_TRIP``   RO      0        1:0 kind: 1 bound, 2 ratio, 3 coefficient
0x10+k  ``LANE_k``      RO      0        4:0 candidate (while bit 8 is clear,
                                         the last one held, 0 after clearing),
                                         8 active; k below K
======  ==============  ======  =======  =========================================

``BR_STATUS`` reads 0x10000 after clearing (entry 0 good and newest). Its
status bits mean the following, for the last sample whose slot has started:
frozen is the host freeze bit as it stands or a trip freeze (``T`` to
``T + 7``), restoring is slots ``T + 2`` to ``T + 7``, swap engine busy is
slots ``N`` to ``S + 4``, up to phase 8 of slot ``S + 4``, and checkpoint in
progress is slots ``n`` to ``n + 12``, up to phase 7 of slot ``n + 12``, of a
checkpoint started at ``n``. A read shows slot ``n`` from access cycle ``A(n) + 2``, and the
decision of slot ``N`` (bits 3 and 4) from ``A(N) + 3``. This applies to
``SAMPLE_COUNT``, ``BR_STATUS``, ``SELECTION`` and ``LANE_k``.

Residual saturated (release 1.3 and later) is sticky: it is set by a
residual of the branch formed saturated, the condition of the branch's
``m_res_tuser`` saturation bit, and cleared by a write of 1 to bit 6 or a
core reset, but not by a register reset. A read whose access cycle is
``A(n) + 15`` or later shows the residual of sample ``n``, and a residual
formed saturated in the access cycle of a clearing write keeps the flag set
(specification, Section 8.5). Releases 1.0 to 1.2 read 0 in bit 6.
Release 2.3 keeps every port, register and field of release 2.2. The
release notes list where its behaviour differs.
A setting's field bits are taken first and then clamped,
so ``DELAY`` written as 0x400 gives 1.

3.3 Memory windows
------------------

The SRAMs are reached through the windows below.

===========  =============================================================
Addresses    Contents
===========  =============================================================
0x400-0x7FF  SP0: ``0x400 + 2*rb`` power of RB ``rb``, ``+1`` its baseline
0x800-0xBFF  SP1, alike
0xC00-0xDFF  CK0: ``0xC00 + 2*word`` I part, ``+1`` Q part, words 0 to 215
0xE00-0xFFF  CK1, alike
===========  =============================================================

A spectrum write changes only the addressed field, by a whole
read-modify-write in the spectrum controller. A coefficient read returns the
part sign-extended to 32 bits. A write takes the part from bits 19:0 of
``reg_wdata``. A write of an I part only loads the branch's write holding
register, and a write of a Q part writes ``{Q, held I}`` to the word. Window
addresses beyond RB 272 or word 215 read zero and write nothing. A core reset
clears the holding register, and an I write beyond word 215 leaves it.

Words 0 to 23 are the live bank. A read of the word of a candidate that is in
a lane returns the lane's coefficient. A Q write to the live bank is
performed only if the host freeze bit or a trip freeze holds in the cycle in
which the window access is performed; otherwise it is acknowledged at
once, discarded, and sets the refused flag in ``BR_STATUS``. A performed
write to the word of a candidate in a lane also sets the lane's coefficient
at once, so an update from an earlier sample that lands later adds to the
written value. Checkpoint words can be read and written at any time.

4 Shared resources and ordering
===============================

Wherever two requests can meet on one address or resource, the outcome is
given below.

=========================================  ======================================
Meeting                                    Outcome
=========================================  ======================================
Host spectrum write and an FFT beat to     Serialized by the spectrum controller;
one word                                   both take effect, in either order
Host spectrum access and the window scan   The host access waits for the scan
Window-ending beat and the next beats      Next beats wait (``s_fft_tready`` low)
                                           until the scan ends
Host coefficient access and the datapath   Host uses phase 8 or idle cycles only
Host live-bank write while not frozen      Refused, acknowledged, flagged
Host write to a checkpoint word being      Order is free: the word ends with
written by the checkpoint engine           either value
Host live-bank write to a candidate whose  The write-back, which comes later,
write-back is pending                      wins; wait for swap engine idle
Decision and checkpoint                    A decision waits for the checkpoint,
                                           but not for one due in the slot after
                                           a checkpoint ended, which is skipped;
                                           a checkpoint is skipped while the
                                           swap engine is busy
Trip and a pending switch or write-back    Cancelled from slot ``T + 2``
Host live-bank write and a restore         The restore's copy of a word and the
(slots ``T`` to ``T + 7``)                 lanes' reload at ``T + 8`` replace an
                                           earlier host write; write from slot
                                           ``T + 8`` on
Write of ``RB_RANGE_g``, ``THRESHOLD_g``,  Each branch's scan takes
``GROUP_ENABLE`` or ``GROUP_FORCE``        ``THRESHOLD_g`` at its start,
during a scan                              ``RB_RANGE_g`` as it adds each RB,
                                           and ``GROUP_ENABLE`` and
                                           ``GROUP_FORCE`` in its last cycle
Register write and a slot in progress      Used from the first slot that
                                           starts after its access cycle
``CKPT_INTERVAL`` write and a slot in      Used from the first slot that
progress                                   starts in ``C + 21`` or later, with
                                           ``C`` its access cycle; the stream
                                           goes on (Specification, Section 8.4)
``rst_n`` and a register access in flight  The access is performed after the
                                           reset if the request is still held
``reg_rst_n`` and a register access in     Performed once and acknowledged if
flight                                     the host still holds it (Section
                                           5.2); a dropped request may or may
                                           not be performed, never twice
=========================================  ======================================

5 Resets
========

5.1 Core reset
--------------

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and takes
effect within 3 ``clk`` cycles, through the reset synchronizer. It must be
held low for at least 16 ``clk`` cycles, which covers the synchronizer and
every pipeline, including the ``clk`` side of the register crossing.

A core reset alone returns every setting and status to its reset value,
discards residuals in flight and queued (``m_res_tvalid`` falls within 3
cycles), drops the spectrum, coefficients, checkpoints and lane map, and
restarts the sample index. A transfer accepted in the cycles before the reset
takes effect is lost. After ``rst_n`` rises the memories are cleared in 256
cycles, and ``s_rx_tready``, ``s_tx_tready`` and ``s_fft_tready`` stay low
until then. They can first be high between the 258th and the 270th
``clk`` cycle after ``rst_n`` rises. The ``reg_clk`` domain keeps running.

A register access that is requested during a core reset or before the
clearing has ended waits and is performed once the clearing has ended, so
``STATUS`` reads 1. Its access cycle begins at the 261st rising edge of
``clk`` after ``rst_n`` rises, or at the edge that Specification, Section 9
gives if that is later (exact in simulation).

5.2 Register reset
------------------

``reg_rst_n`` resets the ``reg_clk`` domain. It is asserted asynchronously,
takes effect within 3 ``reg_clk`` cycles and must be held low for at least 128
``reg_clk`` cycles, which is longer than the longest access in the ``clk``
domain (a spectrum access during a scan) plus the acknowledge round trip. A
register reset alone drops ``reg_ack`` and the crossing request, and keeps
the held request fields. Once the reset has taken effect, ``reg_rdata`` is
0 until the first ``reg_ack`` after the reset. The ``clk`` domain, its
settings and the streams are not affected. The front end accepts a request
from the 8th ``reg_clk`` cycle after ``reg_rst_n`` rises at the latest.

A request that the host holds through a register reset, and that the front
end had accepted before it, is completed once. If the ``clk`` domain had
performed the access, ``reg_ack`` rises after the reset with the read data of
that access (at the 6th rising edge of ``reg_clk`` after ``reg_rst_n``
rises). Otherwise the access is performed after the reset and acknowledged
(at the 7th edge). A request raised after the reset is a new request. After
power-up, ``reg_req`` must be low for at least one ``reg_clk`` cycle before
the first request.

5.3 Both resets
---------------

With both resets asserted the effects above add up. Each reset has its own
minimum length, and they may rise in either order.
