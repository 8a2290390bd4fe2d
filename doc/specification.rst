.. ---------------------------------------------------------------------------
.. specification.rst : PIMC uplink PIM canceller specification
.. ---------------------------------------------------------------------------

=========================================
PIMC Uplink PIM Canceller: Specification
=========================================

1 Design
========

The PIMC block removes transmit intermodulation and leakage from two receive
branches (RX0, RX1) of an FDD radio front end. It models the interference
from the two transmit branches (TX0, TX1) with odd-order memory-polynomial
bases, subtracts K weighted bases from each receive sample, and adapts the
weights by gated NLMS. A residual spectrum per resource block (RB) decides
which orders and transmit branches take part, and a divergence monitor
freezes adaptation and restores a checkpoint when the canceller makes the
residual worse.

The block is one flat ASAP7 hard macro, top module ``pimc``. The core clock
``clk`` runs at 1105.92 MHz, nine times the 122.88 Msps sample rate, and
every unit works on a 9-cycle sample slot. The register port runs on
``reg_clk`` at 245.76 MHz, asynchronous to ``clk``. The ports, registers and
reset behaviour are given in the interface document (PIMC Uplink PIM
Canceller: Ports, Sections 1 to 3).

The Python model in ``model/`` is the bit-exact definition of every port's
behaviour. Where this document and the model disagree, the disagreement is a
fault of one of them and is fixed, not tolerated.

1.1 Parameters
--------------

The table below lists the sizing parameters.

=====================  =======  ==============================================
Parameter              Value    Meaning
=====================  =======  ==============================================
``K``                  6        active coefficient lanes per receive branch
                                (architecture accepts 6 to 12; Section 13)
``NUM_CANDIDATES``     24       3 orders x 2 TX branches x 4 memory taps
``NUM_GROUPS``         6        3 orders x 2 TX branches
``NUM_RB``             273      resource blocks of a 100 MHz carrier
``DELAY_MAX``          512      longest transmit delay in samples
``SLOT_CYCLES``        9        clock cycles per sample slot
=====================  =======  ==============================================

2 Arithmetic
============

All values are two's complement integers at a stated binary scale. Products
and sums are kept at full width until a width shrinks. Every shrink rounds
half up and saturates, using the two operators below.

``rnd(x, s)``
   ``floor((x + 2^(s-1)) / 2^s)`` for ``s >= 1``, and ``x`` for ``s = 0``.
   This is an arithmetic right shift after adding half an LSB, so ties round
   towards plus infinity for both signs.

``sat_s(x, w)`` and ``sat_u(x, w)``
   ``x`` clamped to the signed range ``[-2^(w-1), 2^(w-1)-1]`` or the
   unsigned range ``[0, 2^w - 1]``.

The formats are the following.

===================  ======  =========  ==================================
Quantity             Width   Scale      Notes
===================  ======  =========  ==================================
IQ sample (I or Q)   16      2^-15      Q1.15, receive, transmit, residual
basis (I or Q)       18      2^-16      signed, range [-2, 2)
magnitude terms      18      2^-16      unsigned ``a2``, ``a4``
coefficient (I, Q)   20      2^-19      signed Q1.19, range [-1, 1)
basis power ``P``    20      2^-16      unsigned leaky average
spectrum power       32      2^-22      unsigned, per RB and branch
===================  ======  =========  ==================================

A complex value ``z`` has parts ``z.i`` and ``z.q``. Every formula below
applies its rounding to each part separately.

3 Sample slot and streams
=========================

3.1 Accepting a sample
----------------------

A sample ``n`` is one receive beat (RX0 and RX1) and one transmit beat (TX0
and TX1), accepted in the same cycle. ``s_rx_tready`` and ``s_tx_tready`` are
one registered signal. It is high for exactly one cycle, and only when all of
the following held in the cycle before:

* ``s_rx_tvalid`` and ``s_tx_tvalid`` were both high,
* the slot engine will be idle or in phase 8 in the cycle of the accept,
* the output has credit for one more residual beat (Section 3.3),
* the clock domain is out of reset and the memories are cleared.

Because AXI4-Stream keeps TVALID and TDATA stable until the transfer, the
accept happens in that cycle. No TREADY depends combinationally on any
TVALID. Accepting both beats together means that a reset can never leave a
held transmit beat behind, so receive sample ``n`` is always paired with the
transmit sample accepted with it.

The sample index ``n`` counts accepted pairs from 0 after the memories are
cleared (32 bits, wrapping). Sample ``n`` is an *update sample* when ``n`` is
even.

3.2 Slot phases
---------------

Slot ``n`` starts in the cycle after sample ``n`` is accepted and lasts nine
cycles, phases 0 to 8. The next slot can start in the cycle after phase 8, so
one sample per branch leaves every nine cycles in a sustained stream, for
every ``K``. If no sample is accepted, the slot engine is idle and every
per-slot activity (Sections 6 to 9) waits.

Every event of this specification is placed either in a slot (it happens at a
fixed phase of that slot) or relative to the accept cycle ``A(n)`` of sample
``n``. Events placed in a slot depend only on sample indices, so input stalls
never change a result. Every setting that sample ``n`` uses is its value at
the start of slot ``n`` (slot ``N`` for a decision), so a write whose access
cycle (Section 9) is ``A(n)`` or earlier is used by sample ``n`` and a later
one is not. ``CKPT_INTERVAL`` is the one exception: a write with access cycle
``C`` is used by sample ``n`` when ``A(n)`` is ``C + 20`` or later (Section
8.4). The scan uses the values at the time of the scan.

3.3 Latency and output
----------------------

The residual of sample ``n`` is formed in the residual register at
``A(n) + 14`` and is offered on ``m_res`` at ``A(n) + 16`` when the output
queue is empty. The table below gives the budget.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
Accept to slot start                                        1
Bank swap offset (bases of ``n`` formed in slot ``n - 1``)  3
Basis latch and four lane products, two-stage multiplier    6
Adder tree over the K lanes' products, one per cycle        1
Accumulate the four products of each part                   1
Alignment to the next phase                                 1
Round, subtract, saturate into the residual register        1
Residual register to ``m_res`` output register              2
Total                                                       16
==========================================================  ======

The limit is 21 cycles. The output queue holds four beats. A slot starts only
when the beats in flight plus the beats queued are fewer than four, so the
queue never overflows and a stalled ``m_res_tready`` stops accepting after at
most four samples.

4 Reference path
================

4.1 Delay line
--------------

Transmit sample ``x(n)`` (both branches, one 64-bit word) is written into a
ring of 512 entries at address ``n mod 512`` in slot ``n``. In the same slot
the delay line reads ``x(n + 1 - D)``, the tap-0 transmit sample of sample
``n + 1``, in a later cycle than the write. ``D`` is the ``DELAY`` setting
(1 to 512) sampled at the start of slot ``n``. After reset the ring is
cleared, so ``x(k)`` for ``k < 0`` reads as zero. Entries with address bit 0
clear are in DL0 and the others in DL1 (word ``address >> 1``).

4.2 Basis generator
-------------------

For each transmit branch ``t`` and transmit sample ``x`` the generator forms
the magnitude terms and three bases:

.. code-block:: text

   a2 = sat_u(rnd(x.i*x.i + x.q*x.q, 14), 18)
   a4 = sat_u(rnd(a2*a2, 16), 18)
   b3 = sat_s(rnd(x*a2, 15), 18)          per part
   b5 = sat_s(rnd(x*a4, 15), 18)          per part
   b7 = sat_s(rnd(b3*a4, 16), 18)         per part, from the rounded b3

``b7`` is formed from the rounded ``b3``, which keeps the critical chain to
three multiplier passes.

4.3 Groups and candidates
-------------------------

The six *groups* are numbered ``g = 2*o + t``, with order index ``o`` (0 for
third, 1 for fifth, 2 for seventh order) and transmit branch ``t``. Candidate
``c = 4*g + m`` is group ``g`` at memory tap ``m`` (0 to 3). The basis of
candidate ``c`` for sample ``n`` is

.. code-block:: text

   b_c(n) = B_g(x_t(n - D - m))

where ``B_g`` is the group's basis function and ``x_t(n - D - m)`` is the
transmit sample that was the tap-0 sample of sample ``n - m``. One bank, a
shift register of taps 0 to 3 of the six groups, serves the lanes of both
receive branches, since both take the same candidates. It shifts once per
slot and offers one 18-bit half of every candidate at a time: Q in phases 4
and 5 and I in every other phase. After reset the bank holds zeros.

4.4 Basis power
---------------

For every group the block keeps a leaky average ``P_g`` of the tap-0 basis
power. With ``b = b_{4g}(n)``:

.. code-block:: text

   q_g(n) = sat_u(rnd(b.i*b.i + b.q*b.q, 16), 20)
   P_g(n) = P_g(n-1) + rnd(q_g(n) - P_g(n-1), 6)          P_g(-1) = 0
   p_g(n) = index of the most significant one of P_g(n)   (0 when P_g(n) = 0)

``p_g(n)`` is the step exponent of group ``g`` for an update from sample
``n``. Both branches share the basis power.

5 Canceller
===========

5.1 Lanes
---------

Each branch has ``K`` lanes. A lane is either idle or holds one active
candidate ``c`` and its coefficient ``w`` (20-bit I and Q). Idle lanes add
nothing. The estimate and residual of sample ``n`` are

.. code-block:: text

   est.i(n) = sum over active lanes of (w.i*b.i - w.q*b.q)       full width
   est.q(n) = sum over active lanes of (w.i*b.q + w.q*b.i)
   e(n)     = sat_s(r(n) - rnd(est(n), 20), 16)                   per part

where ``r(n)`` is the receive sample of the branch, ``b = b_c(n)`` and ``w``
is the lane's coefficient *for sample n* (Section 6.2). A part that saturates
sets the branch's saturation flag in ``m_res_tuser``.

5.2 Residual output
-------------------

``m_res_tdata`` carries ``e(n)`` of RX0 in bits 31:0 and of RX1 in bits
63:32, I in the low half of each. ``m_res_tuser`` is given in the interface
specification.

6 NLMS update
=============

6.1 Update formula
------------------

Only update samples (even ``n``) produce updates. For every lane that holds
candidate ``c`` of group ``g`` at sample ``n`` and whose update enable is set
(Section 7.4), the update is

.. code-block:: text

   h.i   = e.i(n)*b.i + e.q(n)*b.q            b = b_c(n), full width
   h.q   = e.q(n)*b.i - e.i(n)*b.q
   s     = min(MU + p_g(n), 35)
   delta = rnd(h, s)                           per part
   w'    = sat_s(w + delta, 20)                per part

``MU`` is the step setting sampled at the start of slot ``n``. Since ``|h| <
2^34``, every shift of 35 or more gives ``delta = 0``, so the clamp changes no
result. The lane keeps ``b_c(n)`` in its own update basis register, because
the bank has shifted by the time ``e(n)`` exists.

6.2 Landing
-----------

The update from sample ``n`` is computed in slot ``n + 2`` and *lands* there:
sample ``n + 3`` is the first whose estimate uses ``w'``, and samples ``n +
1`` and ``n + 2`` use the old coefficient. No later update can land before it,
because updates come only from even samples.

The update from sample ``n`` is discarded (it never lands) when the branch is
frozen at sample ``n`` (Section 8.2). The decision is made from the state at
sample ``n`` and is carried with the update, so a trip that happens later
never stops an update whose residual was sound. In the RTL the coefficient
add, its saturation and the freeze select form a one-cycle loop on the
coefficient register.

If the lane changed candidate at a switch sample ``S`` with ``n < S <= n +
2``, the update lands on the outgoing coefficient, which the lane holds in its
staging register until it is written back (Section 7.5).

7 Residual spectrum and selector
================================

7.1 Accumulation
----------------

Every accepted FFT return beat carries the same subcarrier of RX0 (bits 31:0)
and RX1 (bits 63:32) and its RB index ``rb`` in ``s_fft_tuser``. A beat with
``rb > 272`` is accepted and discarded. For each branch the power of the
subcarrier is added to the RB's power field:

.. code-block:: text

   pw       = rnd(d.i*d.i + d.q*d.q, 8)
   power_rb = sat_u(power_rb + pw, 32)

Each branch's spectrum SRAM holds, in word ``j`` (0 to 136), power and
baseline of RBs ``2j`` and ``2j + 1`` (Section 10). The spectrum controller
is the only user of the SRAM and performs every read-modify-write whole, so a
host write and a power update to one word never overwrite each other. A beat
with ``rb > 272`` has no effect at all, and its TLAST does not count.

7.2 Window end and scan
-----------------------

``s_fft_tlast`` marks the last beat of an FFT symbol. A window is
``WINDOW_SYMBOLS`` symbols, and it ends at the first TLAST at which the
symbol count reaches the setting, so lowering the setting inside a window
ends it at the next TLAST. The beat that carries the window's last TLAST is
accumulated first, and the scan then starts. ``s_fft_tready`` stays low from
that beat until the scan has read and rewritten all 137 words, because
returned subcarriers may arrive in any RB order. The scan ends at most 400
cycles after the window-ending beat is accepted.

For each RB the scan forms ``ex_rb = max(0, power_rb - baseline_rb)``, adds
it to the excess ``E_g`` of every group whose range ``RB_LO_g <= rb <=
RB_HI_g`` contains it, and writes the word back with both power fields zero
and the baselines unchanged. The scan gives, for every group,

.. code-block:: text

   over_g = GROUP_ENABLE_g and (E_g > 256 * THRESHOLD_g  or  GROUP_FORCE_g)

7.3 Decision
------------

A scan result is *taken* at the start of the first slot ``N`` that starts
after the scan has ended, while the swap engine is idle (Section 7.5), no
checkpoint is being written or starts at ``N`` (Section 8.4) and the branch
is not frozen as known at ``N``. *Frozen as known at* ``N`` means the host
freeze bit, or a trip with ``T <= N - 2`` and ``N < T + 8``, since a trip at
``N - 1`` or ``N`` is not yet known when slot ``N`` starts. A later trip
cancels the decision through its restore (Section 8.3). A result that is
waiting when the next scan ends is replaced by the new one. ``over_g`` uses
``GROUP_ENABLE`` at the scan, and ``admitted'`` uses it at ``N``. At ``N`` the selector forms

.. code-block:: text

   M_g        = largest max(|w.i|, |w.q|) over the lanes holding a candidate of
                group g at sample N (0 if none)
   admitted'_g = GROUP_ENABLE_g and (over_g or (admitted_g and M_g >= RELEASE_g))
   update'_g   = over_g

A group that holds no lane has ``M_g = 0``, so it is released when its
release threshold is nonzero. A group is admitted while its excess is over
the threshold, and stays
admitted, and cancelling, after it has converged, until its largest
coefficient falls below its release threshold or it is disabled. Its updates
run only while its excess is over the threshold. The selected list is the
first ``K`` entries of

.. code-block:: text

   [4*g + m  for g in PRIORITY order if admitted'_g,  for m = 0, 1, 2, 3]

so a higher-priority admitted group takes lanes from a lower one. A candidate
that stays selected keeps its lane. Entering candidates (selected now, not
before) take the lanes freed by leaving candidates and the idle lanes, in
ascending lane order, in the order of the list.

7.4 Update enable
-----------------

A lane's update enable is ``update_g`` of its candidate's group, and changes
together with the lane map at the switch sample.

7.5 Swap engine and switch
--------------------------

A decision taken at slot ``N`` is carried out by the swap engine, which uses
phases 0 to 3 of each slot on the branch's coefficient SRAM (Section 10):

=============================  =============================================
Slots                          Action
=============================  =============================================
``N + 1`` to ``N + 3``         read the live-bank word of each entering
                               candidate into its lane's staging register
``S = N + 4``                  switch: every changed lane exchanges its
                               coefficient and staging registers, the lane
                               map, ``admitted``, ``update`` and the update
                               enables take their new values; sample ``S``
                               is the first to use them
``S + 2`` to ``S + 4``         write each outgoing coefficient from its
                               staging register to its live-bank word
=============================  =============================================

Lane ``k`` uses position ``p = k + 12 - K`` of the twelve cycles in phases 0
to 3 of three slots. It reads its entering word in phase ``p mod 4`` of slot
``N + 1 + floor(p/4)``, and writes back its outgoing word in phase ``p mod 4``
of slot ``S + 2 + floor(p/4)``. A lane that becomes idle
exchanges its registers like any changed lane. An outgoing coefficient's last
in-flight update lands by slot ``S + 1`` (Section 6.2), so the write-back
carries it. The engine is idle again after
slot ``S + 4``. A decision that changes no lane still takes effect at ``S``
and keeps the engine busy until ``S + 4``.

8 Divergence monitor
====================

8.1 Trips
---------

Each branch trips on any of the three conditions below. Each has a *trip
sample* ``T``.

==================  =====================================================  =========
Trip                Condition                                              ``T``
==================  =====================================================  =========
bound               ``max(|e.i(n)|, |e.q(n)|) > BOUND``                    ``n``
window ratio        window ``j`` ends with ``RATIO != 0`` and              ``(j+1)*2^w``
                    ``16 * P_res > RATIO * P_rx``
coefficient         an active lane's coefficient for sample ``m`` has      ``m``
                    ``max(|w.i|, |w.q|) >= COEF_LIMIT`` (``COEF_LIMIT``
                    nonzero)
==================  =====================================================  =========

The monitor window is ``2^w`` samples, ``w`` being ``MON_WINDOW_LOG2``, and
window ``j`` holds samples ``j*2^w`` to ``(j+1)*2^w - 1``. Its sums are

.. code-block:: text

   P_res = sum of e.i^2 + e.q^2,   P_rx = sum of r.i^2 + r.q^2   (exact)

A window ends at every sample ``m > 0`` with ``m mod 2^w = 0``, using ``w``
as set at slot ``m``, and its sums run from the previous window end. A trip
is *taken* only if the branch is not frozen at ``T``. Several trips with one
``T`` are one trip, and ``LAST_TRIP`` then records the lowest kind code
(bound, then ratio, then coefficient). ``TRIP_COUNT`` counts taken trips, and the
``m_res_tuser`` trip flag of sample ``T`` is set.

8.2 Freeze
----------

A branch is frozen at sample ``m`` when the host freeze bit was set at the
start of slot ``m``, or ``T <= m < T + 8`` for the last trip taken. While
frozen, updates are discarded (Section 6.2) and no trip is taken. While the
branch is frozen as known at ``n`` (Section 7.3), no checkpoint starts at
``n`` and no scan result is taken at ``n``. The ``m_res_tuser`` frozen flag
of sample ``m`` shows the freeze.

The bound trip of residual ``e(T)`` is formed at ``A(T) + 14`` and the freeze
is in effect in the next cycle, well within the 8 cycles that the
requirements allow, and before the update from ``e(T)`` could land at slot
``T + 2``. The freeze of a trip ends by itself at sample ``T + 8``, after the
restore (Section 8.3) has reloaded the lanes, so sample ``T + 8`` is the first
that adapts again. The host can hold the freeze with its own bit, for example
to write the live bank.

8.3 Restore
-----------

A taken trip at ``T`` starts a restore in slot ``T + 2``. At that slot it

* abandons a checkpoint that is being written (it never becomes good),
* cancels every swap-engine action in slot ``T + 2`` or later, including a
  switch with ``S >= T + 2`` (the decision is then dropped, and ``admitted``
  and ``update`` keep their old values) and every pending write-back; a
  result not yet taken stays waiting,
* discards updates that would land on an outgoing coefficient.

In slots ``T + 2`` to ``T + 7`` it copies the 24 words of the newest good
checkpoint into the live bank, four words a slot in candidate order, and
loads each word whose candidate is in a lane into that lane's staging
register. At the start of slot ``T + 8`` every active lane takes its staged
value, so sample ``T + 8`` uses the restored coefficients.

8.4 Checkpoints
---------------

A checkpoint of all 24 candidates starts at every sample ``n`` that is a
nonzero multiple of ``CKPT_INTERVAL`` (0 disables checkpoints) when the
branch is not frozen as known at ``n`` (Section 7.3), no checkpoint is being
written and the swap engine is idle. Otherwise that checkpoint is skipped. It
uses phases 4 to 7, two words a slot: word ``c`` is written in slot
``n + 1 + floor(c/2)``. Its value is the coefficient that the lane holding
``c`` uses for the sample of that slot, or the live-bank word if ``c`` is in
no lane. The checkpoint is complete at the end of slot ``n + 12``.

A checkpoint that is due in a slot in which a waiting scan result could be
taken starts first, and the result waits, except in the slot after a
checkpoint has ended (slot ``n + 13`` of a checkpoint started at ``n``).
There the due checkpoint is skipped and the result is taken, so a result
waits for at most one checkpoint. Without this rule a checkpoint would start
in every slot that could take the result at ``CKPT_INTERVAL`` 1 and 13.
Because a decision is never taken while a checkpoint is written, no candidate
changes lane during a checkpoint.

A new ``CKPT_INTERVAL`` is divided into the sample index by a serial
division of 16 cycles, and the slots that start meanwhile are added to the
rest in the next three. Checkpoints go on by the interval in use until the
new interval and its count replace it, both at once, at the end of the 20th
cycle of the division. The division starts in the cycle after the write's
access cycle ``C``, so slots that start up to ``C + 20`` use the old interval
and slots that start from ``C + 21`` on use the new one. No slot combines one
interval with the count of another, and the stream is never held. A write of
the value in use changes nothing. A write whose access cycle comes during a
division is divided from the cycle after that division ends.

The ring has eight entries (0 to 7). A checkpoint goes into the first entry
after the last one written (an abandoned one counts as written) that is not
kept. The entry of the newest good checkpoint is kept, so a good checkpoint
always remains. For each window whose rating is still to come, the newest
checkpoint that it rates is kept from the window's start until the rating.
The ring comes back to an entry after about ``7 * CKPT_INTERVAL`` samples,
and a checkpoint is rated ``2^w + 15`` to ``2^(w+1) + 14`` samples after it
starts, so without the second rule no checkpoint would become good where the
ring turns faster. At most three entries are kept, and the next entry is one
of the four after the last one written. An entry is marked not good when a
write into it starts.

A complete checkpoint is rated by the first monitor window that starts after
it is complete. It becomes *good* at that window's end if no trip is taken in
the window (a trip with ``T`` from the window's first sample to one past its
last sample counts), and otherwise it never becomes good, so a checkpoint
written during a slow divergence is never restored.
Goodness is updated at the start of slot ``(j+1)*2^w + 2`` for window ``j``,
before a restore in that slot chooses its checkpoint. After reset entry 0
holds zeros and is the newest good checkpoint, and the next checkpoint goes
into entry 1.

8.5 Residual saturation flag
----------------------------

Release 1.3 adds a sticky flag for the host, bit 6 of ``BR_STATUS``, because
the saturation flags of ``m_res_tuser`` never reach the register port and a
host that polls would miss every clip between two reads. Releases 1.0 to 1.2
read 0 in that bit.

The flag of a branch is set at the end of the cycle in which a residual of
that branch is formed saturated in I or Q, the condition that sets the
branch's saturation flag in ``m_res_tuser`` (bit 2 for RX0, bit 3 for RX1).
The residual of sample ``n`` is formed at ``A(n) + 14``, so the flag is set
from ``A(n) + 15``. It stays set until the host writes ``BR_STATUS`` of that
branch with bit 6 at 1, or a core reset. A register reset leaves it. A write
with bit 6 at 0 leaves it, and bit 2 keeps its own rule.

A register access is performed in one ``clk`` cycle, its access cycle
(Section 9). A read returns the flag as it stands in the access cycle, so a
saturated residual formed at ``A(n) + 14`` shows in a read whose access cycle
is ``A(n) + 15`` or later. A clearing write clears the flag at the end of its
access cycle, and a saturated residual formed in that same cycle leaves it
set, so no clip is lost. The port carries one access at a time, so a read
never meets a clearing write. The first read after the write returns 1
exactly when a residual of the branch was formed saturated in or after the
write's access cycle.

9 Register port crossing
========================

The front end in the ``reg_clk`` domain captures ``reg_addr``, ``reg_we`` and
``reg_wdata`` when it accepts ``reg_req`` and holds them while the request
crosses. The crossing request is a level of the front end's own, raised on
accept and withdrawn as soon as the synchronized acknowledge is seen. It
reaches the ``clk`` domain through a two-flop synchronizer, and the held
fields cross as qualified data. The ``clk`` domain performs the access, loads
the held read data and raises its acknowledge level, which crosses back the
same way. The acknowledge falls when the synchronized request is low.

The access cycle begins at the fourth rising edge of ``clk`` after the rising
edge of ``reg_clk`` that accepts the request: two synchronizer stages, the
start register and the access register. A ``clk`` edge that coincides with the
accepting ``reg_clk`` edge does not count. A write takes effect at the end of
the access cycle, and a read returns the state of that cycle. A memory window
access is performed later, in the cycles that Section 10.3 gives its SRAM.
The count is exact in simulation, where the synchronizer has no
metastability; in silicon the access may come one cycle later.

The held request fields and the held read data have no reset and are loaded
only for a new access, so a reset of one domain never changes data that the
other is still sampling. The acknowledge level in the ``clk`` domain has no
reset either: it follows ``ack' = req_sync and (ack or done)``, so it clears
itself whenever the request is low, and a reset of the ``clk`` domain alone
neither repeats nor loses an acknowledge.

A request that the host still holds is never performed twice, even when a
register reset falls during its transfer. The front end keeps a pending flag
without reset, which is set when it accepts a request and clears in every
``reg_clk`` cycle with ``reg_req`` low. A request is accepted only when the
flag is low, the register reset has ended and the synchronized acknowledge
is low. A sequence bit crosses with the held fields. At each accept it is
the inverse of the sequence bit of the last performed access, which the
``clk`` domain keeps (cleared with a valid bit by a core reset) and sends
back through a third two-flop synchronizer. After a register reset the front
end raises the crossing request again for a request that is still pending,
without loading the held fields. The ``clk`` domain performs a request whose
sequence bit differs from that of its last performed access, and
acknowledges one whose bit equals it without performing it again, so the
held read data is that of the same access. ``reg_ack`` rises only while the
request is held and pending. A request held through a register reset is
acknowledged at the 6th rising edge of ``reg_clk`` after ``reg_rst_n`` rises
when it had been performed, and at the 7th when it is performed after the
reset (exact in simulation). After power-up the host holds ``reg_req`` low
for at least one ``reg_clk`` cycle before its first request, which clears the
pending flag.

10 Memories
===========

10.1 Contents
-------------

The six SRAMs are the kit's single-port macros, without a write mask, behind
the wrappers ``pimc_sram_256x64`` and ``pimc_sram_256x128``.

========  ===================  ==================================================
Instance  Macro                Contents
========  ===================  ==================================================
DL0, DL1  ``fakeram_256x64``   transmit ring, word ``{TX1, TX0}``, Section 4.1
SP0, SP1  ``fakeram_256x128``  word ``j``: bits 31:0 power of RB ``2j``, 63:32
                               its baseline, 95:64 power of RB ``2j+1``, 127:96
                               its baseline; words 0 to 136
CK0, CK1  ``fakeram_256x64``   words 0 to 23: live bank, candidate ``c`` in word
                               ``c``; words 24 to 215: checkpoint entry ``k`` in
                               words ``24 + 24k`` to ``47 + 24k``; each word
                               ``{Q[19:0], I[19:0]}`` in bits 39:0, rest zero
========  ===================  ==================================================

10.2 Rules
----------

The macro drives unknown read data after a cycle in which its chip enable was
low, so read data is captured only in the cycle after a read: by the wrapper
for the SP and CK macros, and by the delay line for the DL macros, whose
wrappers pass the word through and whose reader takes only the half that was
read. No
unit reads and writes one address in the same cycle, and no result depends on
read-during-write behaviour, following the discussion of read and write
enables and transparency in *Memory port enables and transparency* (chat
log). The kit's simulation models OR each write into the old word, so the
project has its own models of both macros (``sim/``), with the LEF's pins, in
which a write replaces the word, read data is unknown in the cycle after a
write or a cycle with chip enable low, and the array starts unknown.

10.3 Schedule and arbitration
-----------------------------

Each SRAM has one controller with a fixed schedule, so the wait of every
requester is bounded.

========  ======================================================================
SRAM      Schedule
========  ======================================================================
DL        write of ``x(n)`` in phase 0 of slot ``n``, read of ``x(n+1-D)`` in
          phase 1; no other user
SP        spectrum controller, in priority order: scan, host access, FFT beat.
          A beat or a host access takes four cycles (read, wait, modify,
          write). A host access waits at most for one beat and one scan.
CK        phases 0 to 3: restore or swap engine; phases 4 to 7: restore or
          checkpoint engine; phase 8 and every cycle with the slot engine
          idle: host access. A host access is performed in the first phase-8
          or idle cycle after its access cycle, so an access cycle in phase
          8 waits for the next slot's phase 8. It waits at most 9 cycles.
========  ======================================================================

After reset each controller clears its SRAM: DL words 0 to 255 of both
macros, SP words 0 to 136, CK words 0 to 47 (live bank and checkpoint entry
0). Checkpoint entries 1 to 7 are not cleared and are marked empty. Clearing
takes 256 cycles, and the stream ports stay not ready until it ends.

11 Units and hierarchy
======================

The table below lists the units in data-flow order, with their instance
names, which the floorplan scripts find by query.

=====================  ==============================  ========================================
Module                 Instance                        Function
=====================  ==============================  ========================================
``pimc_slot``          ``u_slot``                      stream accept, slot phases, sample
                                                       index, output queue and credit
``pimc_delay``         ``u_delay`` (``u_dl0``,         transmit ring, Section 4.1
                       ``u_dl1``)
``pimc_basis_gen``     ``u_basis_gen``                 Section 4.2
``pimc_basis_power``   ``u_basis_power``               Section 4.4
``pimc_basis_bank``    ``u_bank``                      taps 0 to 3, 24 candidates, half offered
                                                       by phase
``pimc_lane``          ``gen_branch[b].gen_lane[k].    half-width candidate select, update
                       u_lane``                        basis register, one shared 18 x 20
                                                       two-stage multiplier, coefficient and
                                                       staging registers
``pimc_sum``           ``gen_branch[b].u_sum``         adder tree, round, subtract, saturate
``pimc_nlms``          ``gen_branch[b].u_nlms``        update schedule, step shift, tags
``pimc_spectrum``      ``gen_branch[b].u_spectrum``    SP controller (``u_sp``), scan
``pimc_selector``      ``gen_branch[b].u_selector``    decision, lane map, swap engine
``pimc_monitor``       ``gen_branch[b].u_monitor``     trips, freeze, restore, checkpoints,
                                                       CK controller (``u_ck``)
``pimc_regs``          ``u_regs``                      settings and status, ``clk`` domain
``pimc_reg_cdc``       ``u_reg_cdc``                   register port front end and crossing
``pimc_reset_sync``    ``u_rst_sync``,                 reset synchronizers
                       ``u_reg_rst_sync``
wrappers               ``pimc_sram_256x64``,           the only places where kit cells and
                       ``pimc_sram_256x128``,          macros are instantiated; the macro
                       ``pimc_clock_gate``,            inside a SRAM wrapper is ``u_macro``
                       ``pimc_sync``
=====================  ==============================  ========================================

12 Clocking, test and threshold voltage
=======================================

12.1 Clocks and modes
---------------------

=============  ============  ===========  =====================================
Clock or mode  Frequency     Period       Notes
=============  ============  ===========  =====================================
``clk``        1105.92 MHz   0.904224 ns  core, 9 x 122.88 MHz
``reg_clk``    245.76 MHz    4.069010 ns  register port, asynchronous to ``clk``
``func``                                  both clocks as above, ``scan_en`` = 0
``shift``      100 MHz       10 ns        both clocks from the tester,
                                          ``scan_en`` = 1
=============  ============  ===========  =====================================

Uncertainty is 27 ps for setup and 8 ps for hold on every clock in every mode.
Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation and a 10% derate on the SRAMs, whose Liberty is typical only.

12.2 Clock gating
-----------------

Clock gates are the kit's ICG cells inside ``pimc_clock_gate``, with the test
enable tied to ``scan_en``. A register bank that loads in a minority of the
slot's cycles sits behind a gate whose enable is the bank's own load
condition, or a condition that holds in every cycle in which the bank loads.
Enables come from registers or from one or two gates after them, because the
gate samples its enable ahead of the clock edge at its registers. The SRAM
clock pins stay on the free ``clk``. The table below lists the gates of each
unit, 206 in all.

=====================  =====  ============================================
Unit                   Gates  Banks behind the gates
=====================  =====  ============================================
``pimc_lane`` (12)     9      multiplier operands and their two stages,
                              update basis halves, gradient, both deltas,
                              coefficient and staging words
``pimc_sum`` (2)       5      lane parts, estimate, held error, residual,
                              receive sample and index
``pimc_monitor`` (2)   13     slot records, trip tags, power parts and
                              squares, receive and residual power, compare
                              sums, divider, checkpoint count, host hold
                              and read words, staging word, checkpoint
                              logic
``pimc_spectrum`` (2)  5      operands, squares, beat power, field
                              register, scan excess and group sums
``pimc_sram_256x128``  1      read capture
``pimc_basis_gen``     8      products, squares of phases 4 and 5, the
                              groups by the phase that forms them
``pimc_basis_power``   7      squares and the six group averages
``pimc_basis_bank``    1      candidate bank, shifted once a slot
``pimc_delay``         1      delay line read capture
``pimc_slot``          4      accepted samples, sample count, residual
                              ring, output word
``pimc_nlms`` (2)      3      group selection, step shifts, error
``pimc_regs``          7      settings of the register map, host read data,
                              decision settings copied at the slot start
=====================  =====  ============================================

The selector, the 256x64 wrappers' read capture, the slot phases, the
resets and synchronizers, every valid bit and the status and sticky bits
that hardware sets in any cycle stay on the free clock.

The synchronized reset is ORed into every gate's enable, so the synchronous
reset reaches every register behind a gate, and registers without a reset
value keep their load condition behind the gate so that they hold through
the reset. The basis bank is the one exception: it has no reset and shifts
in zero bases during the post-reset clearing, which ends before the first
slot. An own check proves on the synthesized netlist that every other gate
is enabled while the reset is asserted.

12.3 Scan
---------

Full scan uses the kit's SDFH scan flip-flops, swapped in after the
floorplan and stitched by location after a first global placement into eight
chains. Chains 0 to 6 hold the ``clk`` domain and chain 7 the ``reg_clk``
domain, so no chain crosses clocks, and no chain ends on the first stage of a
synchronizer. The scan ports are in the RTL, with ``scan_out`` tied low until
stitching. The flow's constraints leave ``scan_en`` free, so shift paths
behind the gates are timed and get hold repair, and only the sign-off's shift
mode holds it at 1.

12.4 Threshold voltage
----------------------

By cell count, SLVT is at most 28% and RVT at least 30%. Flip-flops and the
clock tree are RVT. Synthesis maps to RVT and LVT, and SLVT is used only where
a path needs it after placement. The mix is checked at every stage from the
clock tree on, and the flow stops where a limit is missed. The report of the
final layout (``make vt-report``) gives the cells, area and leakage of each
flavour by cell class and by region, with the leakage at TT (0.70 V, 25 C)
and SS (0.63 V, 100 C).

12.5 Power
----------

The block's power is judged on the workload run of the testbench at TT
(0.70 V, 25 C), with the activity of the final netlist and extracted
parasitics, and must be at most 65.0 mW. The SRAMs take a fixed share. The
kit's SRAM Liberty charges 1.345 pJ on every clock edge, about 2.97 mW per
macro at 1.10592 GHz, and the requirements' estimates of 3 mW per 256x64 and
5 mW per 256x128 macro come on top, whatever the access rate. The SRAM clock
pins stay on the free ``clk``, so that share cannot move, and the goal
falls on the standard cells and the clock tree alone:

.. code-block:: text

   macros (release 2.0)            = 18.675 + 22.000 mW             = 40.675 mW
   cells and tree, budget          = 65.000 - 40.675 mW             = 24.325 mW
   cells and tree, release 2.0     = 70.261 - 40.675 mW             = 29.586 mW
   cut needed                      = 29.586 - 24.325 mW             =  5.261 mW

The power report of release 2.0 (run 022) bounds what gating and isolation
can take: 5.9 mW of idle edges of the flip-flops on the free clock, 2.5 mW
of edges that open gates pass to banks that do not load, and 2.6 mW of
operator inputs in cycles whose result is not taken. The budget below
spends the cut where those bounds lie, with the clock tree's share falling
with the flip-flops that leave the free clock.

============================  ===========  ===========  ===========  ===========  ===========
Share                         Release 2.0  Budget       Release 2.1  Release 2.2  Release 2.3
============================  ===========  ===========  ===========  ===========  ===========
Macros                        40.675       40.675       40.673       40.670       40.676
Clock tree and gates          6.831        6.000        4.763        5.355        4.817
Flip-flops                    13.395       9.500        6.532        6.504        6.468
Logic                         9.360        8.800        8.323        8.360        8.176
Total                         70.261       64.975       60.291       60.889       60.137
============================  ===========  ===========  ===========  ===========  ===========

The figures of releases 2.1 to 2.3 are those of their release runs (runs
025, 027 and 029), in mW. Since release 2.2 the clock tree aims at a sink
slew of 45 ps, against 40 ps before (run 026).
They rest on the SRAMs' typical-only views and on the estimates above, so
they are estimates. The leakage at SS (0.63 V, 100 C) is judged apart,
against at most 511 uW for the standard cells (Section 12.4).

13 Size and floorplan
=====================

13.1 Size and K
---------------

The first synthesis measured one lane at about 4,000 cells and the part that
does not scale with ``K`` at about 58,000, so one lane pair (a lane in each
branch) places about 8,800 cells on a fixed part of about 63,000. ``K = 6``,
the smallest value that the architecture accepts, is therefore the value
nearest the planned 50,000 placed cells. Release 2.0 recovered area in the
RTL with the function unchanged: the lanes select half-width bases, one
basis bank serves both branches, the basis generator forms its squares on
its shared multipliers, and the sum, NLMS control, selector, spectrum and
monitor hold fewer or narrower registers. The table below gives the
synthesized design at the RTL freeze of release 2.0 beside release 1.3 (SS,
RVT and LVT, every register kept).

=============================  ============  ============
Figure                         Release 1.3   Release 2.0
=============================  ============  ============
Cells                          90,659        81,862
Flip-flops                     12,776        11,258
Standard-cell area             12,465 um2    11,199 um2
Scan overhead (SDFH swap)      931 um2       821 um2
SRAM area (six macros)         5,618 um2     5,618 um2
=============================  ============  ============

13.2 Outline
------------

The outline is an L: a square bounding box of side ``a`` whose northeast
quarter is notched out, so the L has three quarters of the box's area.
Releases 1.0 to 1.3 sized the L at the 53% starting utilization, which gave
``a`` = 221.40 um (49,018 um2). Release 2.0 takes at most 85% of that box,
a side of at most 204.12 um on the 1.08 um step of four rows. The side is
fixed where a trial placement of the frozen RTL keeps at least +10 ps of
setup slack at SS and global routing has no overflow, and at the largest
side that the area allows the trial gave +10.5 ps, so that side is taken.
The core of the L then holds the frozen figures at 57.7%:

.. code-block:: text

   core of the L = (201.96 um)^2 - (100.98 um)^2                 = 30,591 um2
   utilization   = (11,199 + 821 + 5,618) um2 / 30,591 um2       = 57.7%

The side is never below 175 um, which the tallest SRAM (84 um) and its
halos need in one quadrant. The table below gives the outline fixed at RTL
freeze.

=============================  ====================  ====================
Figure                         Release 1.3           Release 2.0
=============================  ====================  ====================
Bounding box                   221.40 x 221.40 um    204.12 x 204.12 um
Bounding box area              49,018 um2            41,665 um2
Area of the L                  36,763 um2            31,249 um2
Core area of the L             36,050 um2            30,591 um2
=============================  ====================  ====================

13.3 Regions
------------

The two receive branches are mirror images across the diagonal from the
southwest corner to the notch corner. RX0 owns the northwest quadrant and
the half of the southwest quadrant above the diagonal, RX1 the southeast
quadrant and the half below it, and the shared logic sits along the
diagonal. The basis bank sits on the diagonal at the elbow, since it serves
both branches, each branch's lanes are placed nearest it, and the
outer parts of the quadrants take the SRAMs and the slower logic: DL0 and
DL1 at the notch corner facing the basis generator, CK0 and SP0 at the west
and north edges, CK1 and SP1 at the east and south edges. Every SRAM is
placed in R0 or MY with its pin edge towards the logic it serves.

13.4 Spare cells
----------------

The layout carries spare gates and flip-flops so that a small functional
fix (a gate or two on a path, a status register) can be made in metal
alone. They stand in clusters on a regular grid over the rows of the L.
Each cluster takes two abutting rows and holds the cells below, all RVT at
the drives that the design uses most (release 1.1 placed 10,910 SDFHx1 of
12,686 flip-flops, 16,016 INVx1 and 1,574 XOR2x2 against 813 XOR2x1).

====================  =====  ===================================================
Cell                  Count  Use
====================  =====  ===================================================
``SDFHx1``            2      register; the scan flip-flop that replaces DFFHQN
``BUFx2``             1      buffer or delay on a repaired path
``INVx1``             2      inversion
``NAND2x1``           2      next-state logic
``NOR2x1``            2      next-state logic
``AOI22x1``           1      two-input multiplexer or enable merge
``OAI22x1``           1      two-input multiplexer or enable merge
``XOR2x2``            1      parity or compare bit
``TIELOx1``           2      one tie for each row of the cluster
====================  =====  ===================================================

The flip-flop row (two flip-flops, the buffer and a tie) is 3.13 um long and
the gate row 3.46 um, so a cluster covers 3.46 x 0.54 um and 1.78 um2 of
cells. Every logic cell must lie within a reach of 15 um of a whole cluster.
The grid has equal steps in x and y and an even count over the core, so the
notch corner falls on a grid line. Snapping a cluster to its rows and past
the taps may move it by up to 2 um, which the pitch leaves room for:

.. code-block:: text

   pitch limit     = sqrt(2) x (15 um reach - 2 um snapping)     = 18.38 um
   grid            = 201.96 um core side / 18.38 um -> 11 -> 12 steps (even)
   pitch           = 201.96 um / 12                              = 16.83 um
   farthest point  = pitch / sqrt(2)                             = 11.90 um
   grid points     = 12 x 12 - 36 in the notch                   = 108
   clusters        = 108 - 14 dropped beside an SRAM             = 94
   spare cells     = 94 x 12 = 1,128, with 188 tie cells         = 1,316 cells
   spare area      = 94 x 1.78 um2                               = 167 um2
                   = 1.3% of the 12,512 um2 of placed cells (at most 2%)

Each grid point is a cluster centre. A point in the notch is dropped. A
point within 5 um of an SRAM moves to the nearest edge of that keep-out,
because each SRAM input needs room for its hold buffers at the pin edge.
Of the 34 points so moved, 14 land within half a pitch of a point that did
not move, which serves their area, and are dropped. Releases 1.1 to 1.3, on
the 219.24 um core side of their larger outline, had a pitch of 18.27 um
and 100 clusters (1,400 cells).

The cluster then takes the pair of rows nearest its centre and slides one
site at a time, and on to the next pair, until no tap, macro or other spare
lies under it. The places are found from the rows, the SRAMs and the notch
of the floorplan, after the first global placement and the scan stitching,
and before the timing-driven placement, the repairs and the clock tree.

Every input of a cluster is tied low through the tie cell of its row, and
every output is left open. The flip-flops' clock inputs are tied as well,
so spares are off the clock tree and draw no clock power, and the tree and
its timing stay those of the design. Spares are placed after the chains are
stitched and are on no scan chain, because a tied flip-flop on a chain would
only lengthen its shift and test nothing. Spares are placed FIRM, and the
gates, ties and tie nets are dont_touch, so no placement, repair, clock
tree step, leakage recovery or ECO moves, resizes, buffers or removes them.
The flip-flops are left without dont_touch, because the tree builder stops
on a dont_touch flip-flop. Their clock and data inputs are constant, so no
timed path reaches them, and the floorplan check of the final layout
compares every spare's master, place, orientation and connections with the
plan that the insertion step writes.

A metal-only change keeps every cell, tap and filler in place (the
sign-off's frozen check with ``base_layers``, ``placement``, ``pins``,
``pin_order`` and ``outline`` kept). Only signal wires and their vias
change. A used spare's pins lie on M1, and each via that reaches them adds
an M1 enclosure, so the M1 and V1 masks change with every patch, while the
cells' own shapes and the rails on M1 stay. Release 1.3 also changed M5 to
M7 on a few nets, where a branch to an existing net found M2 to M4 full. The
grid on M8 and M9 stays as released. A spare gate is used by moving its
inputs from the tie net to the nets of the fix and taking its output to the
new loads. The patch clears dont_touch on the spares and tie nets that it
uses, and on no other cell or net, because the layout tool refuses to
reconnect them otherwise. A spare flip-flop takes its clock from the
nearest leaf net of its clock tree (a ``clknet_leaf`` net of ``clk``, or the
output net of the clock gate whose enable the new register shares), and the
leaf's other sinks give its insertion delay. It joins the nearest scan chain
in front of a flip-flop on the same leaf: its scan input takes the net that
fed that flip-flop's scan input, its ``QN`` feeds that scan input, and
``SE`` comes from that flip-flop's ``scan_en`` buffer. That chain is one
flip-flop longer, and the scan check reads the new length from the patched
netlist. The frozen check then lists the used flip-flop under ``except`` for
``clock_tree`` with that reason, since it adds a sink. Its ``netlist`` and
``logic`` items are not kept, because the change is functional, and the
equivalence checks compare the new netlist with the changed RTL.

14 Verification
===============

14.1 Model and cases
--------------------

The model (``model/pimc_model.py``) computes every port's behaviour from a
*program*, a text file of commands. ``model/gen_cases.py`` writes each
program with its expected residuals into ``tests/cases/`` (generated files,
committed with their generator). The model's own tests (``model/test_model.py``)
run at ``K`` = 6, 8 and 12.

A program has one command a line, numbers in hexadecimal, ``#`` starting a
comment:

==================================  ==============================================
Command                             Meaning
==================================  ==============================================
``wr ADDR DATA``                    register write; waits for ``reg_ack``
``rd ADDR DATA MASK``               register read; ``reg_rdata & MASK`` must equal
                                    ``DATA``
``smp RX TX``                       one sample: 64-bit receive and transmit words
``fft RB LAST DATA``                one FFT return beat
``par`` ... ``end``                 the ``smp``, ``fft`` and ``rd`` lines inside run
                                    as three concurrent streams; the block ends
                                    when all three are done
``par nocheck`` ... ``end``         a block whose residuals are not compared,
                                    because a core reset falls inside it
``drain``                           wait until every expected residual so far has
                                    arrived and the FFT port is ready again
``wait N``                          N idle ``clk`` cycles
``reset core|reg|both N [AT]``      assert ``rst_n``, ``reg_rst_n`` or both for N
                                    cycles of the clock of each, then wait for the
                                    ports to be ready; inside a ``par`` block the
                                    reset starts AT ``clk`` cycles after the block
==================================  ==============================================

Outside ``par`` blocks every command starts after the previous one has
finished. ``smp`` and ``fft`` lines outside a block are one-line blocks. The
expected file ``NAME.res`` has one line per residual beat, ``TDATA TUSER`` in
hexadecimal, in order. A program places window-ending ``fft`` beats and
register accesses that change results outside ``par`` blocks followed by
``drain``, so their slot is fixed: a register write takes effect from the
first slot that starts after its ``reg_ack``, and a scan result is taken at
the first slot after the scan ends (Section 7.3). A ``CKPT_INTERVAL`` write
is used from the first slot that starts 21 cycles or more after its access
cycle (Section 8.4), so a program follows it with another register access
before the next sample. ``rd`` lines inside a
``par`` block read settings or spectrum baseline fields only, whose values
no timing can change.

14.2 Testbench runs
-------------------

The testbench (``tb/pimc_tb.sv``) plays one program per run and compares
every residual beat with the expected file. It checks the stream and
register protocols at every edge, sampling valid and payload at the rising
edge as the *Chisel tutorial: FIR filter* (section "motivation") describes
for its stream, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog
ends a run that stops making progress. The runs are listed in the
verification plan (doc/verification.rst).
