.. ---------------------------------------------------------------------------
.. verification.rst : testbench runs and what each one shows
.. ---------------------------------------------------------------------------

====================================
PIMC Uplink PIM Canceller: Test Plan
====================================

1 Testbench
===========

The testbench ``tb/pimc_tb.sv`` plays one program of ``tests/cases/`` per
run, chosen by ``+case=NAME``, and compares every residual beat with
``NAME.res`` (program format in the specification, Section 14.1). It checks
the stream and register handshakes at every edge, keeps a watchdog, and ends
with ``BENCH PASS`` or ``BENCH FAIL``. ``+seed=N`` seeds its own random
stalls. The bench runs in Verilator through the sign-off command, at most
twelve runs and under 40 seconds together.

Inside a ``par`` block a ``rd`` line may read a setting or a spectrum
baseline field of either branch. Baselines change only by host writes, which
a block cannot hold, so such a read gives the same value whenever it is
performed.

A ``par nocheck`` block is one whose residuals are not compared, because a
core reset falls inside it. The model gives no expected lines for it, and
the testbench withdraws the block's remaining beats once the reset has
ended, as a source reset with the block would.

2 Runs
======

The table below lists the runs and what each shows.

========================  =============================================
Run                       Shows
========================  =============================================
``+case=workload``        Sustained stream with every input valid and
                          the output always ready, adaptation on, FFT
                          beats alongside. Group 1 is admitted ahead of
                          group 0, so that the lanes of both branches
                          hold candidates 0, 1 and 4 to 7, every one
                          with a nonzero weight. Prints ``FIGURE
                          sample_interval_cycles`` and ``FIGURE
                          latency_cycles`` (goals at most 9 and 21).
                          Gives the activity for power.
``+case=stalls +seed=1``  Random gaps on receive and transmit valid
                          apart from each other, transmit late, random
                          output backpressure; latency measured from
                          accept (review R1)
``+case=swap``            Window ends that admit, keep and drop groups
                          during adaptation, priority takeover and the
                          release threshold (R2, R7)
``+case=restore``         Slow divergence tripping the window ratio,
                          a bound crossing before the first checkpoint,
                          a crossing during a checkpoint write, a trip
                          right after a switch, freeze ending by
                          itself, refused and frozen live-bank writes
                          (R3, R11), the last two words of a checkpoint
                          read back from an entry preset to other
                          values
``+case=spectrum``        Subcarriers in descending and random RB order
                          right after TLAST, host baseline writes to
                          the word being accumulated (R4), baseline
                          reads of both branches among 232 back-to-back
                          beats
``+case=delay``           ``D`` = 512 past the ring's wrap, ``D`` = 1,
                          a change of ``D`` (R6), group 4 adapting on
                          RX0 at a basis power below 2^-8, TX0 samples
                          on ``a2`` rounding edges (Section 3)
``+case=regs``            Register reset values, read-back, unmapped
                          addresses, register reads inside a
                          full-scale burst within their limits (R10),
                          coefficient reads during adaptation (R11)
``+case=resets +seed=2``  Each reset alone in mid-traffic, an access in
                          the first cycle after each reset, both resets
                          at their minimum length, alone and together,
                          a reset in each cycle of a register transfer
                          (R9)
``+case=saturate``        Window ratio at its edge with idle lanes
                          (``RATIO`` = 16 never trips, 15 trips),
                          full-scale receive burst with saturation
                          flags, repeated bound crossings while frozen
                          start nothing (R10), RX1 host freeze written
                          while a slot runs
========================  =============================================

3 Edge stimulus
===============

Some stimulus is placed on exact arithmetic edges, which the generator finds
with the model. It also checks with the model that each edge occurs in the
run.

==========================  ================================================
Stimulus                    Rule
==========================  ================================================
``a2`` rounding edge        ``(I^2 + Q^2) mod 2^14`` lies in [8192, 8208),
                            so the low bits of both squares decide the
                            rounding of ``a2``. Bit 4 of ``Q^2`` alternates
                            between samples, and the rounded ``b3`` of each
                            sample depends on the edge. TX0 samples above
                            1/8 of full scale, at most one in three, are
                            moved to the nearest such value.
Small basis power           Transmit level 0.3, at which ``P`` of group 4
                            stays below 256 (2^-8), so its step exponent
                            ``p`` is below 8.
Ratio edge                  With every lane idle ``e = r`` exactly, so
                            ``16 * P_res - RATIO * P_rx`` is zero at
                            ``RATIO`` = 16.
Last checkpoint words       Candidates 22 and 23 are written in the final
                            slot of a checkpoint (``n + 12``).
==========================  ================================================

4 Figures
=========

The workload run prints the figures that the sign-off compares with the
goals of the requirements. Each is counted in ``clk`` cycles between the
events below.

===========================  ==================================================
Figure                       Counted from, to
===========================  ==================================================
``sample_interval_cycles``   First TVALID of one residual beat to that of the
                             next, averaged over the longest block of beats
                             that the bench offers back to back
``latency_cycles``           Receive beat accepted (``s_rx_tvalid`` and
                             ``s_rx_tready`` high, cycle ``A``) to the first
                             cycle its residual beat is valid, largest value
                             of the run
``freeze_latency_cycles``    Residual past the divergence bound formed, at
                             ``A + 14`` (specification, Section 8.2), to the
                             first cycle its beat is offered with the frozen
                             flag set in ``m_res_tuser``, largest value of
                             every run that trips
===========================  ==================================================

The requirement bounds the time from the crossing residual to adaptation
frozen, so that no diverged update lands twice. The frozen flag of a sample
leaves the same register (``tag_frozen`` of the monitor) that marks the
update from that residual for discard, one cycle after the residual is
formed, and reaches the port one cycle later. The figure (2 cycles) is
therefore one cycle longer than the freeze itself. That no update lands
while a branch is frozen is shown by the comparison of every residual, and
of the coefficient and checkpoint reads of the ``regs`` and ``restore``
runs, with the model, which discards those updates.

5 Checks on bad inputs
======================

Each of the project's own checks also runs on an input with one known
fault, and its make target passes only when the check fails there. The
faulty copies are written into the build folder by committed scripts, or
kept small in ``tests/cases/``.

==========================  ==================================================
Target                      Bad input and the failure it must give
==========================  ==================================================
``scan-shift-fails``        Stitched netlist with the scan input of the middle
                            flop of chain 3 tied low; chain 3, and no other,
                            is reported broken
``xcheck-fails``            RTL with the reset of the residual valid register
                            removed; ``m_res_tvalid`` is reported unknown
``check-floorplan-fails``   Small placement that breaks the floorplan rules,
                            among them a cell in the notch and a turned SRAM
``check-abstract-fails``    Small abstract with a blockage over the whole box,
                            the notch included
``clock-report-fails``      Clock table over the skew bound, with a sink
                            that has no arrival
==========================  ==================================================
