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
with ``BENCH PASS`` or ``BENCH FAIL``. Outputs are judged in every cycle, not
only while valid, where the interface gives a value: ``reg_rdata`` must read
zero from the fourth ``reg_clk`` edge of a register reset until the next
``reg_ack``. ``+seed=N`` seeds its own random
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
                          accept (review R1). Then ``BOUND`` of each
                          branch cleared with its access cycle from
                          ``A(n) - 2`` to ``A(n) + 14``, and
                          ``CKPT_INTERVAL`` written from 0, 40 and 2
                          to 2 with its access cycle from ``A(n) - 26``
                          to ``A(n) + 6``, each judged by where the
                          checkpoints start and by an accept that the
                          write must not delay (Section 3)
``+case=swap``            Window ends that admit, keep and drop groups
                          during adaptation, priority takeover and the
                          release threshold (R2, R7). A result held by
                          the host freeze of both branches through eight
                          slots with the swap engine idle and no
                          checkpoint, and taken at the first slot after
                          the freeze (``BR_STATUS`` and ``SELECTION``)
``+case=restore``         Slow divergence tripping the window ratio,
                          a bound crossing before the first checkpoint,
                          a crossing during a checkpoint write, a trip
                          right after a switch, freeze ending by
                          itself, refused and frozen live-bank writes
                          (R3, R11), the last two words of a checkpoint
                          read back from an entry preset to other
                          values. Then a ring of 640 clean samples at
                          ``MON_WINDOW_LOG2`` 7 and an interval of 14
                          to 20, checked against a reference that skips
                          the newest good entry and the entries waiting
                          for a rating (Section 3), and a restore after
                          a bound trip. Last, 450 back-to-back samples
                          while ``CKPT_INTERVAL`` is written 20 times
                          (Section 3)
``+case=spectrum``        Subcarriers in descending and random RB order
                          right after TLAST, host baseline writes to
                          the word being accumulated (R4), baseline
                          reads of both branches among 232 back-to-back
                          beats. Then, each after a core reset,
                          ``GROUP_FORCE`` written at the last scan
                          cycle, a replaced result met by the first
                          sample at the last scan cycle, and a
                          baseline read during a scan (Section 3).
                          Last, baselines with bit 19 set on RBs 6
                          and 7 of both branches, which share one
                          word, read back after both are written and
                          again after a scan
``+case=delay``           ``D`` = 512 past the ring's wrap, ``D`` = 1,
                          a change of ``D`` (R6), group 4 adapting on
                          RX0 at a basis power below 2^-8, TX0 samples
                          on ``a2`` rounding edges (Section 3)
``+case=regs``            Register reset values, read-back, unmapped
                          addresses, register reads inside a
                          full-scale burst within their limits (R10),
                          coefficient reads during adaptation (R11),
                          then coefficient reads of both branches
                          among back-to-back samples, each within the
                          10-cycle limit. Last, an I write to RX1 word
                          40, a read of another I part with other
                          write data and the Q write, after which the
                          word must read back as written
``+case=resets +seed=2``  Each reset alone in mid-traffic, an access in
                          the first cycle after each reset, both resets
                          at their minimum length, alone and together,
                          a reset in each cycle of a register transfer
                          (R9). The residual saturated flag of both
                          branches kept by a register reset and cleared
                          by a core reset. Then ``reg_req`` held through
                          ``reg_rst_n`` falling in each ``reg_clk`` cycle
                          of a transfer: a flag write or read, and a
                          spectrum write or read performed exactly once
                          and acknowledged with its own data
``+case=saturate``        Window ratio at its edge with idle lanes
                          (``RATIO`` = 16 never trips, 15 trips),
                          full-scale receive burst with saturation
                          flags, repeated bound crossings while frozen
                          start nothing (R10), RX1 host freeze written
                          while a slot runs, lane 0 of RX1 swapped out
                          while the update that lands on its staging
                          register saturates at -2^19 (Section 3)
``+case=groups +seed=3``  Group 5 admitted from its excess on both
                          branches and adapting at a step exponent of
                          12, ahead of group 0 in priority, so that
                          candidate 20 enters lane 2. Group 0 and then
                          group 2 released while group 5 stays, the
                          second time with lane 4 over the release of
                          group 5. Group 3 adapting under random
                          input gaps and output backpressure. Live
                          words of every lane and a checkpoint word
                          written while adapting, on both branches.
                          Group 5 kept on RX0 by lane 5 alone. Exact
                          threshold edges of all six groups on both
                          branches. The RX1 coefficient limit 0x800
                          above two negative coefficients. Then
                          ``RELEASE_5``, ``GROUP_ENABLE`` and
                          ``PRIORITY`` written from ``A(N) - 3`` to
                          ``A(N) + 10`` against the slot that takes a
                          result, and ``CKPT_INTERVAL`` of 1 to 13
                          read back as written, with a result waiting
                          behind a checkpoint and taken 13 slots after
                          its start (Section 3)
``+case=sticky``          Residual saturated flag (``BR_STATUS`` bit
                          6), release 1.3. It reads 0 from reset and
                          while both branches adapt without
                          saturation. One saturated residual sets it
                          on RX0 alone, on RX1 alone and on both, and
                          it stays set through clean samples. Writes
                          with bit 6 at 0, bit 6 written to other
                          registers and a clearing write to the other
                          branch leave it. Clearing writes take bit 6
                          alone with the refused flag kept, bit 2
                          alone with the flag kept, and both together.
                          Then reads and clearing writes of each branch
                          from 2 cycles before to 2 cycles after the
                          cycle that forms a saturated residual
                          (Section 3)
``+case=extremes``        Coefficient saturation on every lane of both
                          branches, I and Q. Real transmit words make
                          each update take the sign of the residual,
                          which the receive words hold fixed. One
                          update a lane lands one step inside -2^19
                          and 2^19 - 1, and three more cross the
                          bounds. The live word of every lane is read
                          back while frozen after each stage
                          (0xFFF80001 and 0x0007FFFE, then 0xFFF80000
                          and 0x0007FFFF). Then the RX0 coefficient
                          limit one below, at and one above either
                          part of lane 0 (Section 3)
========================  =============================================

Release 1.3 regenerates every case with the model that holds bit 6. The
cases ``workload``, ``stalls``, ``restore``, ``spectrum``, ``delay``,
``regs`` and ``groups`` are unchanged, because none of their ``BR_STATUS``
reads follows a saturated residual, so bit 6 reads 0 there.
The table below lists the cases whose files changed.

============  ==========================================  =========================================
Case          Change                                      Reason
============  ==========================================  =========================================
``saturate``  Line 280, the read of RX0 ``BR_STATUS``     RX0 residuals saturate before it, in the
              after the host freeze, expects 0x008C0741   full-scale burst, and no write clears
              in place of 0x008C0701                      bit 6
``resets``    Eight program lines and one residual        New scenario on fixed words, placed
              before the core reset at minimum length,    before a core reset so that no later
              two reads after it                          line changes
``swap``      57 program lines and 24 residuals added     Held result (Section 4, mutant 113 of
              at the end                                  seed 1), placed last so that no
                                                          earlier line changes
``sticky``    New case                                    New run
============  ==========================================  =========================================

3 Edge stimulus
===============

Some stimulus is placed on exact edges. The generator finds the arithmetic
edges with the model and checks with it that each edge occurs in the run. The
testbench places the timing edge of the last row itself.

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
Step exponent 12            TX1 at 0.65 of full scale, at which ``P`` of
                            group 5 lies from 4096 to 8191 for most
                            samples, so its step exponent ``p`` is 12.
Ratio edge                  With every lane idle ``e = r`` exactly, so
                            ``16 * P_res - RATIO * P_rx`` is zero at
                            ``RATIO`` = 16.
Last checkpoint words       Candidates 22 and 23 are written in the final
                            slot of a checkpoint (``n + 12``).
Last scan cycle             The scan takes ``GROUP_FORCE`` as it stands in
                            its last cycle, two cycles before
                            ``s_fft_tready`` rises again. Twelve trials, each
                            after a core reset, move the window-ending beat
                            by one cycle against a write of
                            ``GROUP_FORCE`` = 1. The cycle in which the write
                            lands is found from a spectrum read, which goes
                            through the same crossing and drops
                            ``s_fft_tready`` two cycles after its access.
                            ``SELECTION`` of both branches must read 0x0101
                            after 40 samples when the write lands by the
                            last scan cycle and 0 when it lands later. Both
                            cases must occur.
Replaced result             A result of group 0 waits with no sample, and
                            the next scan (group 1) replaces it. The first
                            sample is accepted from two cycles before to
                            three cycles after the last scan cycle of the
                            second scan. Accepted in that cycle or later,
                            its slot takes the new result alone
                            (``SELECTION`` 0x0202), and accepted earlier it
                            takes the old one and then the new one
                            (0x0203). Both cases must occur.
Staging saturation          Lane 0 of RX1 (candidate 0) is written 0x2600
                            above -2^19 in both parts while frozen, against
                            a receive PIM weight of -1.5 - 1.5j on candidate
                            0, beyond the coefficient range. Group 0 is then
                            dropped for group 1. The update that lands on
                            the coefficient before the switch leaves it above
                            -2^19, and the one that lands on the staging
                            register at the switch ``S`` (from sample
                            ``S - 2``) takes both parts below -2^19. Both
                            parts of live word 0 of RX1 must read back
                            -2^19 (0xFFF80000) after the write-back.
Coefficient limit edge      Candidate 0 holds lane 0 of RX0, and while the
                            host freeze holds one part of its live word is
                            written as +m or -m and the other as 0, with m
                            from 0x2A5C4 to 0x2A5C7. ``COEF_LIMIT`` is set
                            to m - 1, m or m + 1, and checkpoints are off.
                            Samples of zero leave the coefficient as
                            written. Of the ten samples after the freeze,
                            the first must carry the RX0 trip flag exactly
                            when m reaches the limit and no other may.
                            ``TRIP_COUNT`` must count the trips, and
                            ``LAST_TRIP`` must then read 3.
Saturation at the access    A cycle is numbered by the ``clk`` edge that
cycle                       ends it, as the testbench numbers the accept
                            cycle ``A`` of a sample. The residual of that
                            sample is formed in cycle ``A + 14``, and a
                            request taken by the ``reg_clk`` edge that
                            follows ``clk`` edge ``c`` has its access in
                            cycle ``c + 5`` (specification, Sections 3.3
                            and 9), so both fall in one cycle when ``c - A``
                            is 9. Candidate 0 is set to 0.5 on both frozen
                            branches, and a full-scale TX0 sample is
                            followed by a receive word of -1 on one branch.
                            Each trial starts at a ``reg_clk`` edge at least
                            a quarter of a ``clk`` cycle from the nearest
                            ``clk`` edge, delays the samples by one cycle
                            more than the trial before, and presents a read
                            or a clearing write of ``BR_STATUS`` to the
                            sixth ``reg_clk`` edge after the start, so
                            ``c - A`` runs from 11 down to 7. A clearing
                            write must leave bit 6 set up to 9 and clear
                            it from 10. A read must return 0 up to 9 and
                            1 from 10. Every value from 7 to 11 must occur
                            for both kinds of access on both branches.
Setting at the slot start   The trial of the saturation edge, with one
                            sample raised ``DELAY`` cycles after the start
                            and the write to the sixth ``reg_clk`` edge,
                            puts the access cycle ``30 - DELAY`` cycles
                            after the accept ``A(n)``. A write with its
                            access cycle at ``A(n)`` or earlier is used by
                            slot ``n``, except a ``CKPT_INTERVAL`` write
                            with access cycle ``C``, which sample ``n``
                            uses when ``A(n)`` is ``C + 20`` or later.
                            Its trials put ``A(n)`` in every cycle from
                            ``C - 6`` to ``C + 26``, and the sample must
                            be accepted exactly two cycles after its
                            valids rise, as by an idle engine.
                            ``BR_STATUS`` bit 5 after samples ``n`` to
                            ``n + 2`` must show the checkpoints where the
                            interval in use at each sample puts them. A
                            change from 0 or 40 to 2 at an even ``n``
                            starts the first one at ``n`` when ``n`` uses
                            the write and at ``n + 2`` when it does not,
                            and both cases must occur. A write of 2 over
                            2 must move none.
Checkpoint interval in a    Five legs of 90 back-to-back samples, with
sustained stream            both valids and ``m_res_tready`` held high.
                            Each accept must follow the one before by
                            exactly 9 cycles. Two ``reg_clk`` periods are
                            close to nine ``clk`` periods, so a leg meets
                            the register port in two phases of a slot,
                            four apart. Each leg starts against
                            ``reg_clk`` so that the five legs cover all
                            nine phases, and only where neither phase
                            moves before the leg ends, because the
                            simulated periods (0.904 and 4.070 ns) slide
                            by 4 ps a slot. Twenty writes of
                            ``CKPT_INTERVAL`` (25, 37, 0, 13, 100, 40 and
                            1024), half of them of the value in use, meet
                            every phase with both kinds. Each new value
                            is placed so that a checkpoint of the old or
                            the new interval is due at the first sample
                            that uses it or at the one before.
                            ``BR_STATUS`` of RX0 and RX1 in turn is read
                            about every fourth slot. It must read 0x10000
                            but for bit 5, which must be set from the
                            start of each predicted checkpoint to phase 7
                            of its last slot. The reads must tell every start from one
                            a sample earlier or later, starts in a chain
                            of back-to-back checkpoints aside, and every
                            change of interval from one a sample earlier
                            or later.
Short checkpoint interval   Lanes hold group 0, and a group 5 result is
                            made to wait just before the first checkpoint
                            start ``n0`` at or after sample 12. That
                            checkpoint must start ahead of the result,
                            and the result must be taken at ``n0 + 13``
                            for every interval from 1 to 13, since a
                            checkpoint due in the slot after the last one
                            ended gives way to a waiting result. The
                            switch must show in ``SELECTION`` and
                            ``LANE_0`` at ``n0 + 17``, and the next
                            checkpoint must start at the first multiple
                            of the interval from ``n0 + 22``, when the
                            swap engine is idle again.
Checkpoint ring             The reference takes the next entry as the
                            first of the four after the last one written
                            that is not kept. Kept are the newest good
                            entry (after a rating in the same slot), the
                            newest checkpoint complete at the start of the
                            window in progress if it completed during the
                            window before, the one of the window that just
                            ended up to its rating slot, and in the first
                            slot of a window the newest complete
                            checkpoint.
Request held through a      ``reg_rst_n`` falls at each falling ``reg_clk``
register reset              edge from the one that raises ``reg_req`` to
                            the last before ``reg_ack``. A flag access has
                            a known outcome only when the reset falls
                            after its access cycle. A spectrum access drops
                            ``s_fft_tready`` once each time it is
                            performed, and an FFT beat 200 cycles into the
                            reset adds 256 to the field, so the count and
                            the data are judged at every edge.
==========================  ================================================

4 Mutant survivors
==================

The sign-off's mutant check inverts or sticks one bit of the RTL at a time and
counts a mutant as caught when some run fails or hangs. Three draws were
examined: the default draw of a whole sign-off, as in run 005, and the draws
of seeds 2 and 1, which are other draws and not the default one. The table
below lists every mutant that survived the testbench of run 005, why it
survived, and the run or proof that now settles it. A proof runs
``tools/mutant_proof.py --folder build/proofs NAME``, which applies the
mutation to a copy of the RTL, synthesizes the copy and compares it with the
unmutated RTL in the equivalence checker. Only exit status 0 counts as a
proof. A control mutant (bit 19 in place of bit 16 of default 10) ends in
exit 1, not equivalent, as it must. A mutant that no test kills and no proof
settles is listed as a known weakness.

=======  ===  ============================  ==============================  ================================
Draw     No.  Change                        Survived because                Settled by
=======  ===  ============================  ==============================  ================================
default  7    ``pimc_spectrum.sv:340``,     The result then differs only    ``+case=spectrum``: last scan
              scan result load condition    if ``GROUP_FORCE`` or           cycle (Section 3).
              inverted, so ``scan_over``    ``GROUP_ENABLE`` changes in
              of RX0 loads in every cycle   the last scan cycle, and no
              but the last scan cycle       run wrote them during a scan.
default  10   ``pimc_pkg.sv:34``, bit 16    Equivalent. The bound -2^19 is  Proof ``default-10`` on
              of the sum inverted in the    a multiple of 2^17, so the      ``pimc_lane``: exit 0,
              lower saturation compare      compare reads only bits 22 to   equivalent.
                                            19.
default  12   ``pimc_reg_cdc.sv:49``, bit   ``reg_rdata`` was judged only   Every run: ``reg_rdata`` must be
              21 of the reset value of      while ``reg_ack`` was high.     zero from a register reset until
              ``reg_rdata`` set                                             the next acknowledge.
seed 2   3    ``pimc_selector.sv:212``,     No run released a group while   ``+case=groups``: group 2
              group compare of lane 4 and   lane 4 held another group over  released while lane 4 holds
              group 2 inverted in the       that group's release.           candidate 22 over the release of
              release test of RX0                                           group 5 (``SELECTION``).
seed 2   6    ``pimc_basis_gen.sv:151``,    The multipliers then run in     ``+case=groups +seed=3``: group
              ``issue_any`` stuck at 1      idle cycles and lose the phase  3 adapting under random input
                                            8 products that the next slot   gaps (residuals).
                                            start turns into b5 of TX1 and
                                            the Q part of b7 of TX0. No
                                            run with input gaps adapted
                                            group 3 or 4.
seed 2   7    ``pimc_basis_power.sv:121``,  No run adapted group 5 with     ``+case=groups``: group 5
              step exponent 12 of group 5   its basis power from 2^12 to    adapting at exponent 12 (Section
              turned into 8                 2^13.                           3, residuals).
seed 2   8    ``pimc_pkg.sv:34``, bit 11    Equivalent, as default 10.      Proof ``seed2-8`` on
              of the sum stuck at 0 in the                                  ``pimc_lane``: exit 0,
              lower saturation compare                                      equivalent.
seed 2   10   ``pimc_sum.sv:40``, reset of  A difference needs a core       Proved equivalent by the
              ``real_load`` lost in the     reset in phase 6, and the       sign-off's own proof in the
              RX0 sum                       estimate it loads is replaced   final draw. The proof here,
                                            in phase 7 of the next slot     ``seed2-10`` (sum with the slot
                                            before a residual reads it. No  engine, from reset), ended
                                            output can differ.              undecided (exit 2), and the
                                                                            sign-off's proof too in the
                                                                            first draw.
seed 2   17   ``pimc_clock_gate.sv:12``,    Its registers take the same     Known weakness. Proof attempt
              update gate of lane 4 of RX1  values half a cycle early, and  ``seed2-17`` (lane with the slot
              clocked on the falling edge   every reader samples them a     engine and update schedule, from
                                            cycle or more after the load.   reset): exit 2, undecided, since
                                            No output can differ in a       the checker pairs no register
                                            simulation without delays.      across the two clock edges.
seed 2   27   ``pimc_selector.sv:248``,     Candidate 20 never stayed in    ``+case=groups``: candidate 20
              lane 2 not seen holding       lane 2 while a lane was free.   stays in lane 2 with lanes 0 and
              candidate 20 on RX0                                           1 free (``LANE_k``).
seed 2   97   ``pimc_monitor.sv:98``,       A coefficient access then       ``+case=regs``: coefficient
              phase 8 dropped from the      waits for an idle slot engine,  reads among back-to-back
              host slot of RX0              and every run had idle cycles   samples, each acknowledged
                                            near its coefficient reads.     within 10 ``reg_clk`` cycles.
seed 2   109  ``pimc_spectrum.sv:324``,     No run put group 5 over its     ``+case=groups``: group 5 over
              ``scan_add`` stuck at 0 for   threshold from its excess.      its threshold from RBs 200 to
              group 5 of RX1                                                215 on both branches.
seed 1   0    ``pimc_spectrum.sv:310``,     The sum moves by 4 at most,     ``+case=groups``: exact
              bit 2 of the group 5 sum of   which only an exact threshold   threshold edges of all groups on
              RX0 inverted                  edge shows, and no run had one  both branches (``SELECTION``).
                                            for group 5.
seed 1   2    ``pimc_monitor.sv:170``, bit  A negative part then trips up   ``+case=groups``: RX1 limit
              12 of the ones' complement    to 4096 below the limit, and    0x31800 over two lanes at
              set in the RX1 coefficient    no run set a limit that close   -0x31000 must not trip (residual
              limit check                   above a negative coefficient.   flags).
seed 1   12   ``pimc_pkg.sv:35``, bit 1 of  No run saturated an update      ``+case=saturate``: staging
              the lower saturation value    that lands on the staging       saturation (Section 3), live
              set in the staging landing    register of an outgoing         word 0 of RX1 read back as
              of lane 0 of RX1              coefficient.                    -2^19 after the write-back.
seed 1   15   ``pimc_nlms.sv:96``,          The tag then reloads            Proved equivalent by the
              ``tag_valid`` stuck at 1 in   ``tag_frozen`` in every cycle   sign-off's own proof in the
              the discard tag of RX1        of an even sample, and          final draw, though undecided in
                                            ``tag_frozen`` changes only at  the first. No proof was run
                                            the edge that sets the tag      here, because the unit needs the
                                            parity. No output can differ.   residual monitor with its SRAM.
seed 1   23   ``pimc_selector.sv:124``,     The result then lags one        ``+case=spectrum``: replaced
              ``scan_done`` inverted as     cycle, which only a replaced    result (Section 3).
              the load condition of         result taken in the cycle
              ``result_over`` of RX0        after the scan shows.
seed 1   24   ``pimc_selector.sv:212``,     No run kept group 5 by lane 5   ``+case=groups``: group 5 kept
              the term of lane 5 and group  alone.                          on RX0 by candidate 23 in lane 5
              5 stuck at 0 in the release                                   (residuals).
              test of RX0
seed 1   29   ``pimc_monitor.sv:775``,      No run read the live word of    ``+case=groups``: live words of
              lane 4 dropped from the       the candidate in lane 4 of      every lane read on both
              live-word hit of RX1          RX1.                            branches.
seed 1   30   ``pimc_spectrum.sv:306``,     No run had an excess of group   ``+case=groups``: group 4
              bit 1 of ``RB_LO`` of group   4 that depends on its lower RB  watches RB 244 alone at its
              4 inverted in the RX0 range   bound.                          threshold edge.
              test
seed 1   90   ``pimc_lane.sv:75``,          The extra loads fall in slots   Known weakness. Proof attempt
              ``update_run`` stuck at 1 in  without an update run, and      ``seed1-90`` (lane with the slot
              the I delta load of lane 2    each run reloads the delta in   engine and update schedule, from
              of RX0                        its phase 4 before it lands in  reset): exit 2, undecided, with
                                            phase 7. No output can differ.  no relation between the
                                                                            registers found.
seed 1   92   ``pimc_monitor.sv:774``,      A checkpoint word write is      ``+case=groups``: checkpoint
              ``host_live`` stuck at 1 on   then refused while the branch   word 100 written and read back
              RX1                           adapts, and no run wrote an     on both branches while adapting.
                                            RX1 checkpoint word.
seed 1   111  ``pimc_regs.sv:319``,         A window access is then         ``+case=spectrum``: a baseline
              ``!window_start`` stuck at 1  acknowledged at once with zero  read during a scan must return
              in ``host_done``              data, which shows only when     the written value.
                                            the access outlasts the
                                            acknowledge crossing.
=======  ===  ============================  ==============================  ================================

The sign-off's own proof of a mutant is bounded to about a minute, so a
mutant near that bound can end as proved in one draw and as a survivor in
another. The table below gives the mutants caught in each draw with the
testbench of run 005 and with the present one. Survivors are those that no
run caught and the sign-off did not prove or set aside.

=======  ==========  ==========  ==========  ==========  =======================
Draw     All, 005    All, now    Control,    Control,    Survivors now
                                 005         now
=======  ==========  ==========  ==========  ==========  =======================
default  27 of 30    29 of 30    20 of 20    20 of 20    10 (proved here)
seed 2   23 of 30    28 of 30    18 of 20    20 of 20    8 (proved here), 17
seed 1   22 of 30    30 of 30    17 of 20    19 of 20    90
=======  ==========  ==========  ==========  ==========  =======================

The seed 1 figures now come from a run of the mutant check with ``--seed 1``
on the testbench that holds the staging saturation of ``+case=saturate``.
Mutant 12 failed there at the read-back of live word 0 of RX1 (0xFFF80002
for 0xFFF80000), and the sign-off proved mutant 15 equivalent. A run of the
default draw on the same testbench gave the figures above, with mutant 10
the only survivor.

Every draw now meets its bars of 85 % over all modules and 70 % in control
logic. Mutants 97 and 109 of seed 2 and 90, 92 and 111 of seed 1 are from
the control-logic part of their draw, the others from the part over all
modules.

The table below gives the three draws on the RTL and testbench of release
1.3. No draw places a mutant in the residual saturated flag or in its clear,
whose lines and branches the runs cover in full.

=======  ==========  ==========  ====================================
Draw     All         Control     Survivors
=======  ==========  ==========  ====================================
default  29 of 30    20 of 20    10
seed 2   28 of 30    20 of 20    8, 17
seed 1   30 of 30    20 of 20    none
=======  ==========  ==========  ====================================

In the seed 1 draw the sign-off proved mutant 90 equivalent. Mutant 113
(``pimc_monitor.sv:285``, ``decision_hold`` of RX0 stuck at 0) lies outside
the logic of release 1.3. It survived the first testbench of release 1.3
with its proof undecided, because the one result that waited under the host
freeze in ``+case=swap`` met no slot start before the freeze was cleared.
Only the host freeze needs the hold, since the restore of a trip already
blocks a decision in every slot that a trip freeze covers. The held result
of ``+case=swap`` now catches it: the read of RX0 ``BR_STATUS`` during the
freeze returns 0x00070211, swap engine busy, in place of 0x00070209, result
waiting. The default draw on the same testbench still gives 29 of 30 and 20
of 20, with mutant 10 the only survivor.

The run ``+case=extremes`` takes every lane of both branches through both
coefficient bounds, after mutant 10 of the default draw (11 in the present
numbering of the sign-off) pointed at lane 5 of RX1. It cannot catch that
mutant, which is equivalent, and a copy of the RTL with bit 16 of the sum
inverted in the lower compare passes all twelve runs. It does catch either
bound moved by 2 on every lane (0xFFF80000 read for 0xFFF80001, or 0x0007FFFF
for 0x0007FFFE), which the other eleven runs pass. The default draw on this
testbench gives 28 of 30 and 20 of 20 with survivors 11 and 18
(``pimc_sram_256x64.sv:35``, ``read_pending`` of the RX0 checkpoint SRAM
stuck at 1), as it did before the run was added.

Survivor 18 was first checked at the monitor's ports (``make
unit-equivalence UNIT=pimc_monitor BASE=HEAD`` with a copy of the wrapper
whose ``read_pending`` is held at 1). With the monitor's inputs free, the
equivalence checker found a difference on ``lane_stage_data``, so the
mutant is not equivalent in every context.

It is now settled as equivalent in the design's context by ``make formal``
(``scripts/formal_read_hold.py``, proof unit ``formal/monitor_read_hold.sv``).
The unit is the slot engine and one monitor wired as in the top level, with
the block's clear done formed as there and every other input of the two
free, the macro's read data included. The lanes take ``lane_stage_data``
only under ``lane_stage_we`` (``pimc_lane``, the staging load), so the unit
passes that word on only while a lane takes it. Two proofs run, each with a
bad input that must fail:

- Property (SymbiYosys on ABC's PDR, from any state after a reset cycle):
  every cycle in which the monitor uses the checkpoint word
  (restore copy, checkpoint copy, staging load, host read result) follows a
  read two cycles earlier outside reset, which is when the wrapper captured
  it. With invariants of the slot engine (phase 0 to 8 while busy, idle code
  otherwise, ring pointers within the ring) and of the clear (no slot before
  this monitor's clear has ended), all proved with it. Bad input: a monitor
  that takes a host read's word a cycle early fails at step 50, a
  counterexample that Z3 replays on the word-level model.
- Miter (Yosys to AIGER, ABC's ``dprove``, from a start of zeros with the
  reset in the first cycle, as the sign-off's own mutant proofs start from
  zeros): the unit as written against the unit with ``read_pending`` held at
  1, every output of the unit and the macro's four input pins compared, one
  macro answer for both. ABC reports the networks equivalent. Bad inputs:
  ``read_pending`` held at 0 (every read lost) and the macro's write enable
  held at 0 (seen only at the macro's pins) both end not equivalent.

The monitor holds sums of 52 to 62 bits (``receive_power``,
``compare_sum``), on which the installed Yices can pass a false property,
so the property is proved by PDR on the bit-level model, and no proof of
``make formal`` runs on Yices. The run times of
every case are in the table at the end of this section. A case that passes
10 minutes fails.
The same property on Z3's k-induction proved the induction step at once,
but its base case had reached only step 21 of 24 after 8 minutes.

The property's use conditions restate the monitor's own conditions, taken
wider where that is simpler; the miter needs no such statement. The proofs
cover one monitor; both branches' monitors are the same module. The default
draw of the sign-off still counts mutant 18 as a survivor, since its own
analysis does not finish on this design.

Every proof of ``make formal`` takes the kit's clock gate (``ICGx1``) as a
clock enable. The gate cell is a black box in the proof units
(``formal/clock_gate_enable.sv``), and ``scripts/formal_gate_model.py``
turns every register on its ``GCLK`` into a register on ``clk`` that loads
only where ``ENA | SE`` is high. That is the cell's behaviour, because its
latch is transparent while ``CLK`` is low and passes the value of the end
of the cycle to the rising edge, provided the enable settles within the low
phase, which the timing of the gate enables covers. The rewrite stops where
a ``GCLK`` reaches anything but a register clock or a gate is not on
``clk``. Each gated bank of the slot engine and monitor therefore loads
only when its gate opens, so the monitor proofs cover the gated monitor,
including the banks that dropped their inner load conditions (per-slot
records, residual tags, power and compare sums, interval divider, host hold
word and staging word). Before release 2.1 the proofs took a model that
passed the clock, which covered those banks with their gates open.

Survivor 103 of the default draw (102 on the release 2.1 RTL) holds the next
value of ``update_window`` in ``pimc_lane.sv`` (line 96,
``(slot_phase < 4'd2) | (slot_phase > 4'd6)``) at 1. The multiplier
operands of a lane then also load in phase 7, and in phases 3 to 6 of an
idle lane, when the lane runs an update. The case ``update-window`` of
``make formal`` (proof unit ``formal/lane_update_window.sv``) shows in the
design's context that no output changes, because the sign-off's own proof
did not finish. The unit is one lane with the sum and NLMS control of its
branch, wired as in the top level, the sum's residual included, because the
update run flag changes only at the end of phase 7 and the argument relies
on it. The other five lanes' products and estimate flags are free inputs of
the sum. The slot phase comes from a generator that follows the
specification (Section 3.2) and the slot engine's own transitions: idle code
after reset, phase 0 in the cycle after an accept, phases 0 to 8 in turn,
and an accept only in phase 8 or in an idle cycle. It replaces the slot
engine because only the phase matters to these units, and the sample word
and slot index, the engine's other outputs here, are free. Every other
input, ``scan_en`` included, is free.

The proof is a property (SymbiYosys on ABC's PDR) on the lane as written,
with a check beside it that rebuilds the changed lane's three pipeline
enables (operand, stage and product gates). ``update_window`` reaches only
the operand gate's enable, and through ``stage_load`` and ``product_load``
the two later gates. Each of the three registers loads a value fixed by the
phase and by registers outside the pipeline, and nothing else reads them. The
check keeps one flag per register, set where exactly one of the two lanes
loads and passed down the pipeline where both load, and asserts that no
flagged product is taken by the gradient (its load, add and subtract
strobes) or by the sum (its part register in phases 6 to 8 and the cycle
after, for a lane whose estimate flag is set). Where no flagged product is
taken, the gradient, deltas, coefficients, staging word and sum of the two
lanes agree in every cycle, and so does every output. The property holds in
2 seconds. Bad inputs: the check with the window held at 0 fails at step
13 on the gradient, and the check without the sum's estimate mask fails at
step 18 on the sum, where an idle lane's product reaches the part register.

The direct miter of the two units (ABC's ``dprove``, every output of the
unit compared) did not finish. Its register correspondence cannot pair the
two lanes' gradients or sums, which agree only because of the phases in
which the pipelines differ. A first unit with the update strobes free ended
undecided when PDR reached its 60-second limit, and that unit is too loose,
since a run flag that changes in phase 8 could let the gradient take a product
of phase 7. With the NLMS control in the unit, neither ``dprove`` nor ABC's
PDR alone had finished when stopped after about two minutes. The property
is therefore not a comparison of the outputs. It rests on the structure
stated above, that the mutation changes only the three pipeline enables,
which can be checked in the RTL. The proof covers one lane; all twelve are
the same module, and the sum takes each lane's product in the same phases.

Release 2.1's NLMS control is proved equal to release 2.0's (commit 437d019)
by the case ``nlms-release``, because the unit equivalence in mode reset
ended inconclusive on it (no partner for the registers behind the new
gates). The proof unit ``formal/nlms_release.sv`` takes the present unit,
with ``scan_en`` held at 0, or release 2.0's, which the script reads from
the repository and renames. Every input is free, the slot phase and parity
included, and the miter (ABC's ``dprove``, from a start of zeros with the
reset in the first cycle) compares every output. ABC reports the networks
equivalent in about a second. Bad inputs: the select gate open in odd slots
too (``nlms-release-control``) and the step shift gate open in phase 0 only
(``nlms-release-gate``) both end not equivalent. States that no reset
reaches are not compared, and scan shift is not covered. The pair of six
lanes and the sum of one branch was not tried against release 2.0. Its
lanes' products differ in unused cycles, as in the direct miter of survivor
103, which did not finish for one lane.

The table below lists the cases of ``make formal`` with their engines and
the run times of one run at ``FORMAL_JOBS=3``.

==========================  ======================  ========  =======  ==========
Case                        Engine                  Expected  Result   Time (s)
==========================  ======================  ========  =======  ==========
``read-hold``               PDR, property           pass      pass     5
``read-hold-bad``           PDR, property           fail      fail     7
``mutant-hold``             ``dprove``, miter       pass      pass     193
``mutant-hold-control``     ``dprove``, miter       fail      fail     266
``mutant-hold-pins``        ``dprove``, miter       fail      fail     18
``update-window``           PDR, property           pass      pass     2
``update-window-control``   PDR, property           fail      fail     8
``update-window-unmasked``  PDR, property           fail      fail     22
``nlms-release``            ``dprove``, miter       pass      pass     1
``nlms-release-control``    ``dprove``, miter       fail      fail     1
``nlms-release-gate``       ``dprove``, miter       fail      fail     1
==========================  ======================  ========  =======  ==========

The default draw on the release 2.1 RTL (run 023) gave 27 of 30 and 18 of
20 in control logic, with three others proved equivalent and one set aside
by the sign-off, and one other in control logic proved equivalent. Gate
enables are drawn where the text of a load condition moved into them, so
the numbers differ from those of release 2.0. On the present RTL the same
draw numbers the survivors 3, 13, 18, 31, 103 and 104. Three short tests
were added for 3, 31 and 104, each at the end of an existing run, and a
copy of the RTL with only that mutation applied fails that run in
the new test while the other eleven runs pass. With them the draw gives 28
of 30 and 19 of 20 in control logic. The sign-off proved two further
mutants equivalent, and one further in control logic. The tests add well
under a second of simulation, and the bench check with its build
took 23 seconds, against 21 seconds before them. Lines stay at 100% and
branches at 99.5% covered. The table below lists the survivors of the
present draw and what settles each.

=======  ============================  ==============================  ================================
No.      Change                        Survived because                Settled by
=======  ============================  ==============================  ================================
3        ``pimc_sram_256x128.sv:49``,  Bit 19 of an even RB's          ``+case=spectrum``: wide
         ``rdata[51]`` of the RX1      baseline, which no run wrote    baselines (Section 2). RB 6 of
         spectrum SRAM stuck at 0      that large.                     SP1 reads 0x7F529C3E for
                                                                       0x7F5A9C3E.
13       ``pimc_pkg.sv:34``, bit 16    Equivalent, as default 10       Proof ``default-10``.
         of the sum inverted in the    above (11 in release 2.0).
         lower saturation compare
18       ``pimc_sram_256x64.sv:35``,   Equivalent in the design's      ``make formal``, cases
         ``read_pending`` of the RX0   context, which the sign-off's   ``read-hold`` and
         checkpoint SRAM stuck at 1    own analysis does not finish.   ``mutant-hold`` (above).
31       ``pimc_monitor.sv:192``, bit  The check then misses only a    ``+case=extremes``: coefficient
         1 of the sum of the folded    negative part whose magnitude   limit edge (Section 3). The I
         magnitude and                 equals the limit, and no run    part 0xD5A3C must trip at
         ``~bound_less`` stuck at 0    set a limit within 2 of a       ``COEF_LIMIT`` 0x2A5C4, and
         in the RX0 coefficient        coefficient.                    does not.
         limit check
103      ``pimc_lane.sv:91``,          Extra operand loads in phase 7  ``make formal``, case
         ``update_window`` held at 1   and in idle lanes, whose        ``update-window`` (above).
                                       products nothing takes.
104      ``pimc_monitor.sv:964``,      The held I part then loads in   ``+case=regs``: holding register
         ``host_start & coef_write``   every cycle with part 0         across a read (Section 2). Word
         stuck at 1 in the hold load   selected, not only at an I      40 of RX1 reads 0x00051D47, the
         of RX1                        write. A Q write then differs   read's write data, for
                                       only where other write data     0xFFF9C3A5.
                                       came after the last I write,
                                       with part 0 selected.
=======  ============================  ==============================  ================================

The whole run took 4.5 minutes, set by ``mutant-hold-control``, whose
counterexample ABC's PDR finds at frame 52 after the bounded search of
``dprove`` has passed. An earlier run on a busier machine took 5.7 minutes,
with 5.6 minutes for that case. CI's ``FORMAL_JOBS=4`` was not timed, and
cannot be shorter than that case. The longest miter took 4.0 minutes when
the proofs passed the clock through the gates.

5 Release 2.0 changes and their cover
=====================================

Release 2.0 recovered area inside the units with every port and register
of the block unchanged. The table below gives, for each changed unit, what
shows that it keeps release 1.3's behaviour. Proofs compare the unit with
its release 1.3 version (commit c6adb65) in the equivalence checker, and
only exit status 0 counts. Every change is also covered by the locked
testbench, which passes unedited with lines 100% and branches 99.8%
covered, and by the mutant check.

=====================  ==========================================  ===============================================
Unit                   Change                                      Cover
=====================  ==========================================  ===============================================
Lane and basis bank    Half-width candidate select, one bank for   Testbench, coverage and mutants. The unit ports
                       both branches                               change; a whole-design proof ended undecided.
Basis generator,       Squares on the shared multipliers, one      Testbench, coverage and mutants. Internal
delay line             read capture in the delay line              cycles move; proofs with the slot engine ended
                                                                   undecided.
Sum                    One accumulator for both parts              Testbench, coverage and mutants
NLMS control           Two step-shift adders over three phases     Testbench, coverage and mutants
Selector               Lane fill by rank offset                    Proved equal, mode reset (reset two cycles)
Spectrum               Only the live bits of the byte products     Proved equal, mode reset (reset two cycles)
Monitor                Narrower read part, folded bound check,     Proved equal, mode reset, through release 1.3's
                       dropped constant and duplicate registers    netlist in three steps
=====================  ==========================================  ===============================================

A proof in mode settled, where registers may power up to any value, ended
undecided for the selector and spectrum, because release 1.3's dropped
registers may power up non-zero. Mode reset starts both designs from the
reset, which the block always receives before it accepts traffic, so those
proofs cover what the ports can show after a reset; states that no reset
reaches are not compared.

6 Release 2.1 changes and their cover
=====================================

Release 2.1 gates clocks and holds operands with every port and register of
the block unchanged. The table below gives, for each changed unit, what
shows that it keeps release 2.0's behaviour. Proofs compare the unit with
its release 2.0 version (commit 437d019) in mode reset, and only exit
status 0 counts. A unit that gained ``scan_en`` is compared with the input
held at 0 and added, unread, to the reference. Every change is also covered
by the locked testbench, which passes unedited with lines 100% and branches
99.4% covered, and by the mutant check (run 023).

=====================  ==========================================  ===============================================
Unit                   Change                                      Cover
=====================  ==========================================  ===============================================
Lane                   Update banks gated by load phase            Proved equal, mode reset
Lane                   Multiplier operands loaded only for a       Testbench, coverage and mutants. The unit's
                       product that the gradient or the sum takes  ``product`` port differs in cycles that nothing
                                                                   reads, so the unit proof ends not equivalent
                                                                   there; survivor 103 is settled by a property
                                                                   (Section 4).
Sum                    Five gates on its banks                     Proved equal, mode reset
Monitor                Twelve gates, squarer and final compare     Proved equal, mode reset; ``make formal`` on
                       held outside their steps                    the gated monitor
Spectrum and its       Gates by operation step, read capture       Proved equal, mode reset
256x128 wrapper        gated
Basis generator,       Gates by phase, magnitude sum and one       Proved equal, mode reset
basis power, delay     rounding held outside their phases,
line                   read capture gated
Slot engine            Accepted samples, count, ring and output    Proved equal, mode reset
                       word gated
Register file          Settings and read data gated                Proved equal, mode reset
NLMS control           Selection, step shifts and error gated      ``make formal``: miter against release 2.0 from
                                                                   reset, equivalent; the unit proof gave no
                                                                   answer
=====================  ==========================================  ===============================================

The four-state reset check reads only the ports' valid, ready,
acknowledge and valid payloads, so it would pass a gated register that
stays unknown until its first load. ``make check-gate-reset`` closes that:
it proves on the synthesized netlist, and in ``make signoff`` on the final
one, that every clock gate is enabled while the synchronized core reset is
asserted (204 gates; the basis bank's gate is the listed exception), and
it fails on a netlist with one gate's enable cut from the reset.

7 Changes of releases 2.2 and 2.3 and their cover
=================================================

Release 2.2 mends six rules of the port behaviour. Each mend has a directed
test in the testbench, which failed on the release 2.1 RTL with the line
given below. The expected results of the twelve runs' programs are
unchanged, and the model follows the two checkpoint rules with tests of its
own (``model/test_model.py``).

===============================  ===============  ==========================================================
Rule                             Run              Failure on release 2.1
===============================  ===============  ==========================================================
``BOUND`` at the slot start      ``stalls``       RX0 ``BOUND`` cleared in access cycle ``A(6) + 1``,
                                                  sample 6 ``m_res_tuser`` 51, expected 40
Decision settings at the slot    ``groups``       ``RELEASE_5`` written in access cycle ``A(N) + 1``,
start                                             RX0 ``SELECTION`` 0x101F, expected 0x103F
``CKPT_INTERVAL`` and the        ``stalls``       0 to 2 in access cycle ``A(3) - 16``, RX0 checkpoint in
checkpoint slot                                   progress after sample 3, expected none
Checkpoint gives way to a        ``groups``       ``CKPT_INTERVAL`` 13, RX0 ``SELECTION`` 0x0101 after
waiting result after a                            sample 41, expected 0x2020
checkpoint
Ring keeps entries waiting for   ``restore``      ``CKPT_INTERVAL`` 19 at ``MON_WINDOW_LOG2`` 7, good
a rating                                          entries 0x01 and newest 0 after sample 265, expected
                                                  0x41 and 6
Request held through a           ``resets``       ``reg_rst_n`` in ``reg_clk`` cycle 2 of a clearing write
register reset                                    after its access cycle, residual saturated reads 0,
                                                  expected 1; a spectrum access performed twice
===============================  ===============  ==========================================================

The register crossing's mend was also run in a private simulation of the
reported sequence, with the reset falling in each of ten ``reg_clk`` cycles
of the transfer and with ``clk`` stopped so that the access is cut before
it runs. The sign-off's crossings check reads the structure of its new
synchronizer and of the held sequence bit.

Release 2.3 applies a new ``CKPT_INTERVAL`` without holding the sample
stream: sample ``n`` uses a write when ``A(n)`` is ``C + 20`` or later
(specification, Section 8.4). The checkpoint edge test follows that rule,
and the sustained stream test is new. The table below gives the first
failure of each on the release 2.2 RTL.

==============================  ===========  ==========================================================
Test                            Run          Failure on release 2.2
==============================  ===========  ==========================================================
Setting at the slot start,      ``stalls``   0 to 2, sample 26 free to go in ``C + 0`` and accepted in
``CKPT_INTERVAL``                            ``C + 17``
Checkpoint interval in a        ``restore``  No sample accepted 9 cycles after sample 23, which came in
sustained stream                             ``C - 5`` of the write of 25
==============================  ===========  ==========================================================

Started at ``C + 17``, where release 2.2 holds nothing, the checkpoint edge
test fails on the rule itself: 0 to 2 with sample 10 accepted in ``C + 17``,
which keeps the old interval, and RX0 showing a checkpoint in progress after
sample 10. The sustained stream test keeps its writes at least 36 cycles
apart, so a write whose access cycle falls during the division of another
is not simulated.

8 Figures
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

9 Checks on bad inputs
======================

Each of the project's own checks also runs on an input with one known
fault, and its make target passes only when the check fails there. The
faulty copies are written into the build folder by committed scripts, or
kept small in ``tests/cases/``.

================================  ==================================================
Target                            Bad input and the failure it must give
================================  ==================================================
``scan-shift-fails``              Stitched netlist with the scan input of the middle
                                  flop of chain 3 tied low; chain 3, and no other,
                                  is reported broken
``xcheck-fails``                  RTL with the reset of the residual valid register
                                  removed; ``m_res_tvalid`` is reported unknown
``check-floorplan-fails``         Small placement that breaks the floorplan rules,
                                  among them a cell in the notch and a turned SRAM
``check-abstract-fails``          Small abstract with a blockage over the whole box,
                                  the notch included
``clock-report-fails``            Clock table over the skew bound, with a sink
                                  that has no arrival
``check-gate-reset-fails``        Synthesized netlist with the enable of the RX1
                                  checkpoint gate driven by a monitor register
                                  alone; that gate, and only it, fails its proof.
                                  An exception that names no gate also fails
``check-abstract-match-fails``    Abstracts written back from release 2.0's table:
                                  the unchanged one passes, and one with the
                                  ``clk`` pin moved by one track, one with it on
                                  M4, one with a pin renamed, one with a VDD strap
                                  moved and one with a smaller notch each fail on
                                  that difference
``insertion-compare-fails``       Insertion reports written back from release
                                  2.0's table: unchanged and with the SS mean
                                  10.0 ps later they pass, with the SS mean
                                  11.0 ps later, the FF mean 11.0 ps earlier or
                                  the FF row missing they fail
================================  ==================================================
