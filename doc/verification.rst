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
                          beats alongside. Prints ``FIGURE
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
                          (R3, R11)
``+case=spectrum``        Subcarriers in descending and random RB order
                          right after TLAST, host baseline writes to
                          the word being accumulated (R4)
``+case=delay``           ``D`` = 512 past the ring's wrap, ``D`` = 1,
                          a change of ``D`` (R6)
``+case=regs``            Register reset values, read-back, unmapped
                          addresses, register reads inside a
                          full-scale burst within their limits (R10),
                          coefficient reads during adaptation (R11)
``+case=resets +seed=2``  Each reset alone in mid-traffic, an access in
                          the first cycle after each reset, both resets
                          at their minimum length, alone and together,
                          a reset in each cycle of a register transfer
                          (R9)
``+case=saturate``        Full-scale receive burst: saturation flags,
                          repeated bound crossings while frozen start
                          nothing (R10)
========================  =============================================
