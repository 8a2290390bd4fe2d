.. ---------------------------------------------------------------------------
.. release_notes.rst : releases of the canceller macro
.. ---------------------------------------------------------------------------

======================================
PIMC Uplink PIM Canceller: Releases
======================================

1 Release 2.3
=============

Release 2.3 applies a new ``CKPT_INTERVAL`` without holding the sample
stream, so one sample per branch is accepted every nine cycles whatever the
host writes. Release 2.2 held ``s_rx_tready`` and ``s_tx_tready`` low for up
to 17 cycles after such a write. A write with access cycle ``C`` is now used
from the first slot that starts in ``C + 21`` or later. The layout is new,
in release 2.0's outline, pins and supply straps, and the mean ``clk``
insertion delay is within 10 ps of release 2.0's, so the chip's floorplan
and tree take release 2.3 unchanged. It holds the RTL, bench, constraints
and flow of commit d0882cb. Its final DEF has the digest of
``eco/base.sha256`` (e68f2df65fc6a12f8204987d4cb2f54a53b8fb50ed5d781f48f45d13ac63ab29).

What changed
------------

* Each monitor keeps the interval in use and its count, which steps at every
  slot start, while a new interval is divided into the sample index beside
  them in 16 cycles. The slots that start meanwhile are added to the rest in
  the next three cycles, and at the end of ``C + 20`` the new interval and
  its count replace the old pair together, so no slot judges one interval by
  the count of another (specification, Section 8.4). A write of the value in
  use changes nothing. The stream ports behave as in release 2.1.
* The testbench's checkpoint edge test puts the accept in every cycle from
  ``C - 6`` to ``C + 26`` and requires it where an idle engine takes the
  sample, and a new test writes ``CKPT_INTERVAL`` 20 times in every phase
  of a slot in a sustained stream and requires an accept every nine cycles.
  Both failed on release 2.2 (test plan, Section 7).
* The interface gives the end of "swap engine busy" (``BR_STATUS`` bit 4) as
  phase 8 of slot ``S + 4``, where the design clears it.

What was run
------------

The release run (run 029, record ``runs/029_release_2_3.rst``) cloned
commit d0882cb into a clean folder beside the sign-off's lock folder and
ran, in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command built the design to GDS and signed it off under the
release bars (SIGNOFF PASS, nothing open), with the record check finding
every figure of ``runs/signoff.csv`` (closure run 028) within its bound and
the goals check holding the power at 60.137 mW and the die at 41,665 um2.
Every own check of ``make signoff`` passed, and the base digest check failed
on a moved DEF, as it must. The second command wrote every hand-off view.

=====================================  =====================  =====================
Figure                                 Release 2.2 (run 027)  Release 2.3 (run 029)
=====================================  =====================  =====================
Power (workload, TT)                   60.89 mW               60.14 mW
Macro power                            40.670 mW              40.676 mW
Die area                               41,665 um2             41,665 um2
Setup at SS, functional mode           +10.0 ps               +9.8 ps
Setup at SS, shift mode                +7,411.2 ps            +7,459.4 ps
Hold at FF, at SS                      +17.8 ps, +51.9 ps     +16.6 ps, +47.6 ps
Mean clk insertion at SS and FF        368.9, 206.8 ps        367.9, 205.8 ps
Mean reg_clk insertion at SS and FF    108.2, 58.4 ps         115.1, 62.4 ps
Clock slew at SS and TT, skew at SS    56.0, 25.4, 30.3 ps    56.4, 39.5, 31.7 ps
Static IR drop                         1.19% (8.3 mV)         1.20% (8.4 mV)
Standard-cell leakage at SS            268.1 uW               283.1 uW
Vt mix by cell count                   SLVT 0.2%, RVT 82.7%   SLVT 0.8%, RVT 83.4%
Synthesized, placed cells              80,259, 94,985         78,415, 92,489
Cell area, utilization of the L        13,447 um2, 62.3%      13,187 um2, 61.5%
Clock gates, gated clk flip-flops      206, 10,050            206, 10,090
Scan chains                            6 x 1,635, 1,629, 87   6 x 1,639, 1,637, 87
Throughput, latency, freeze            9, 16 and 2 cycles     9, 16 and 2 cycles
Mutants (all modules, control logic)   28 of 30, 19 of 20     28 of 30, 19 of 20
=====================================  =====================  =====================

What was not run
----------------

* The DRC deck ran on the sign-off's draw and on seeds 2 to 11 of release
  2.3's final DEF, all passing; seeds 12 to 23 and 31 were not run. The
  union of the draws but seeds 6, 9 and 11, one of whose clips each the
  union script cannot place, covers 250 of the 441 windows, and 38 undrawn
  windows hold logic cells (run 029, Section 4).
* No mutant draw other than the default one ran on release 2.3.
* The testbench writes ``CKPT_INTERVAL`` at least 36 cycles apart, so a
  write whose access cycle falls during the division of another is not
  simulated.
* As in 2.0 to 2.2: no silicon or chip-level timing, no LVS against
  transistor-level cell netlists, no antenna check, no dynamic IR drop or
  electromigration analysis and no ATPG.

Known limits
------------

* The mean ``clk`` insertion delay at SS is 9.7 ps under release 2.0's, 0.3
  ps inside the 10 ps that the chip's tree allows.
* The ``reg_clk`` tree takes three levels, and its mean insertion delay is
  115.1 ps at SS (108.2 ps in release 2.2); no target bounds it.
* The lanes' operand loads have no unit proof (the bench, coverage, mutants
  and a property of ``make formal`` cover them), and the selector and the
  256x64 wrappers' read capture are not gated.
* Power and IR drop rest on typical-only SRAM views and fixed SRAM
  estimates, so both are estimates.

2 Release 2.2
=============

Release 2.2 mends six rules of the port behaviour that release 2.1 broke,
in a new layout of release 2.1's outline, pins and supply straps. The
settings ``BOUND``, ``PRIORITY``, ``RELEASE_g``, ``GROUP_ENABLE`` and
``CKPT_INTERVAL`` act from the slot that starts after their access cycle, a
scan result is taken at every ``CKPT_INTERVAL``, a checkpoint written in a
clean stretch becomes good at every setting, and a register request held
through a register reset is performed once. The abstract is release 2.0's
and the mean ``clk`` insertion delay is within 10 ps of it, so the chip's
floorplan and tree take release 2.2 unchanged, but a ``CKPT_INTERVAL`` write
now holds the sample stream for up to 17 cycles, and the register master
must hold ``reg_req`` low for one ``reg_clk`` cycle after power-up. It holds
the RTL, bench, constraints and flow of commit e997048. Its final DEF has
the digest of ``eco/base.sha256``
(b27b5e8534446c4147f213016919dc441cff2cfa4e1939740ed12cea67042964).

What changed
------------

* Sample ``n`` compares its residual with ``BOUND`` as it stood at the start
  of slot ``n``, kept in the monitor's per-slot record by sample parity. The
  live register had been compared at ``A(n) + 14``, so a write in the 13
  cycles after the slot start already acted on sample ``n``.
* A decision takes ``PRIORITY``, every ``RELEASE_g`` and ``GROUP_ENABLE`` as
  they stood at the start of its slot. The register block copies them at
  every slot start while a scan result waits, and both branches' decision
  pipelines read the copy in phases 3 to 8.
* A checkpoint starts at ``n`` when ``n`` is a multiple of ``CKPT_INTERVAL``
  as it stood at the start of slot ``n``. The new interval is applied to the
  sample index by a serial division, which had run past the next slot start
  for writes up to 16 cycles before an accept. The stream is now held while
  it runs: ``s_rx_tready`` and ``s_tx_tready`` are low from the write's
  access cycle ``C`` to ``C + 16`` for a new value and to ``C + 1`` for the
  same value. This is the only new behaviour of the stream ports.
* A checkpoint that is due in the slot after a checkpoint ended gives way to
  a waiting scan result, which is taken in that slot. At ``CKPT_INTERVAL`` 1
  and 13 a checkpoint had started in every slot that could take the result,
  so the selector never acted. Every other interval behaves as before, and
  the register takes every value as written.
* The checkpoint ring keeps, beside the newest good entry, the newest
  checkpoint that each pending window rating will rate, until that rating.
  Where the ring turned in fewer samples than a rating takes (for example
  ``MON_WINDOW_LOG2`` 10 with ``CKPT_INTERVAL`` 128, or any interval at
  ``w`` = 19 or 20), no checkpoint had ever become good, and a trip restored
  the zeros of entry 0.
* The register front end completes a request that the host holds through a
  register reset once: a pending flag without reset marks the accepted
  request, a sequence bit crosses with the held fields, and the ``clk``
  domain acknowledges a replayed request that it has already performed
  without performing it again, with that access's read data. The access had
  been performed a second time after the reset. The host must hold
  ``reg_req`` low for one ``reg_clk`` cycle after power-up.
* The testbench holds a directed test for each of these rules, each seen to
  fail on release 2.1 (test plan, Section 7), and three more that catch
  mutant survivors 3, 31 and 104 of the default draw. The model follows the
  checkpoint rules. The expected results of the twelve runs are unchanged,
  and the testbench and programs are no longer locked.
  The interface and specification give the access cycle from which a read
  shows a slot, the outcomes of scan settings written during a scan and of
  a host write during a restore, the access cycle of a request held through
  the clearing, and correct the swap engine's and checkpoint's busy spans.

* The clock tree aims at 45 ps of sink slew, against 40 ps, which keeps it
  at nine levels and its insertion delay within 10 ps of release 2.0's. At
  40 ps the tree of the new RTL took ten levels and the insertion check
  failed by 50.6 ps at SS (run 026).

What was run
------------

The release run (run 027, record ``runs/027_release_2_2.rst``) cloned
commit e997048 into a clean folder beside the sign-off's lock folder and
ran, in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command built the design to GDS and signed it off under the
release bars (SIGNOFF PASS, nothing open), with the record check finding
every figure of ``runs/signoff.csv`` (closure run 026) within its bound and
the goals check holding the power at 60.889 mW and the die at 41,665 um2.
Every own check of ``make signoff`` passed, and the base digest check failed
on a moved DEF, as it must. The second command wrote every hand-off view.

=====================================  =====================  =====================
Figure                                 Release 2.1 (run 025)  Release 2.2 (run 027)
=====================================  =====================  =====================
Power (workload, TT)                   60.29 mW               60.89 mW
Macro power                            40.673 mW              40.670 mW
Die area                               41,665 um2             41,665 um2
Setup at SS, functional mode           +6.8 ps                +10.0 ps
Setup at SS, shift mode                +7,517.6 ps            +7,411.2 ps
Hold at FF, at SS                      +17.0 ps, +46.8 ps     +17.8 ps, +51.9 ps
Mean clk insertion at SS and FF        373.1, 208.9 ps        368.9, 206.8 ps
Mean reg_clk insertion at SS and FF    81.4, 44.0 ps          108.2, 58.4 ps
Clock slew at SS and TT, skew at SS    54.1, 26.4, 31.5 ps    56.0, 25.4, 30.3 ps
Static IR drop                         1.22% (8.5 mV)         1.19% (8.3 mV)
Standard-cell leakage at SS            266.9 uW               268.1 uW
Vt mix by cell count                   SLVT 0.5%, RVT 84.7%   SLVT 0.2%, RVT 82.7%
Synthesized, placed cells              79,788, 93,863         80,259, 94,985
Cell area, utilization of the L        13,261 um2, 61.7%      13,447 um2, 62.3%
Clock gates, gated clk flip-flops      205, 9,842             206, 10,050
Scan chains                            6 x 1,604, 1,603, 83   6 x 1,635, 1,629, 87
Throughput, latency, freeze            9, 16 and 2 cycles     9, 16 and 2 cycles
Mutants (all modules, control logic)   27 of 30, 18 of 20     28 of 30, 19 of 20
=====================================  =====================  =====================

What was not run
----------------

* The DRC deck ran on the sign-off's draw and on seeds 2 to 7 of release
  2.2's final DEF, all passing; seeds 8 to 23 and 31 were not run. The
  union of the draws but seed 6, one of whose clips the union script
  cannot place, covers 237 of the 441 windows, and 53 undrawn windows hold
  logic cells (run 027, Section 4).
* No mutant draw other than the default one ran on release 2.2.
* As in 2.0 and 2.1: no silicon or chip-level timing, no LVS against
  transistor-level cell netlists, no antenna check, no dynamic IR drop or
  electromigration analysis and no ATPG.

Known limits
------------

* A ``CKPT_INTERVAL`` write holds the sample stream for up to 17 cycles,
  so a sustained stream loses up to two sample slots at each such write.
* The ``reg_clk`` tree takes three levels, and its mean insertion delay
  rose from 81.4 to 108.2 ps at SS; no target bounds it.
* The macro figure is 0.005 mW below release 2.0's, in the switching of the
  SRAMs' read-data nets; their clock-edge power is unchanged.
* The lanes' operand loads have no unit proof (the bench, coverage, mutants
  and a property of ``make formal`` cover them), and the selector and the
  256x64 wrappers' read capture are not gated.
* Power and IR drop rest on typical-only SRAM views and fixed SRAM
  estimates, so both are estimates.

3 Release 2.1
=============

Release 2.1 keeps the function of release 2.0, bit-exact at every port and
register, in release 2.0's outline, pins and supply straps, and draws
60.29 mW on the workload at TT against 70.26 mW. It is a drop-in for
release 2.0: the abstract is the same, the interface is unchanged, and the
mean ``clk`` insertion delay is within 10 ps of release 2.0's at SS and FF.
It holds the RTL, bench, constraints and flow of commit 9feb77c. Its final DEF
has the digest of ``eco/base.sha256`` (caaee106d65610bf3c92a1f8dcce722f2f0072e133aa3d9302a8bb726314f540).

What changed
------------

* The testbench of release 2.0 and its twelve runs are locked, and the
  limits hold the power goal (``power_mw`` at most 65.0) beside the outline
  goal. A power report (``make power-report``, run 022) split release 2.0's
  70.26 mW by unit and kind, with each unit's register load rates and the
  operators' toggles in cycles whose result is not taken. The macros are
  40.68 mW of it and stay, so the 5.26 mW had to come from the 29.59 mW of
  cells and tree (specification, Section 12.5).
* The RTL gates every register bank that loads in a minority of the slot's
  cycles through ``pimc_clock_gate``, with the test enable on ``scan_en``
  and the synchronized reset in every enable: 205 gates against 41, and
  9,842 of the 11,227 ``clk`` flip-flops behind a gate against 6,084. The
  lanes load their multiplier operands only for a product that the gradient
  or the sum takes, and the monitor, spectrum and basis generator hold
  several adders' operands outside their steps. The selector and the 256x64
  wrappers' read capture stay on the free clock. Every gated unit but the
  lanes' operand loads is proved equal to release 2.0 from reset (test
  plan, Section 6).
* The clock tree may use BUFx16f and BUFx24, which reach the gates in fewer
  levels, so the mean insertion delay stays that of release 2.0, and each
  SRAM's clock buffer is a BUFx16f, which holds its clock pin under 60 ps of
  slew where the nearest free leaf now lies farther away. The leakage
  recovery keeps the slack that a layout brings below its target, where it
  had undone every pass (run 024).
* New own checks: every clock gate's enable is proved to hold the reset
  (``make check-gate-reset``, on the synthesized and the final netlist), the
  abstract is compared with release 2.0's (``make check-abstract-match``),
  the insertion report fails where the mean ``clk`` insertion moves more
  than 10 ps from release 2.0's, and the clock report fails on a sink slew
  over 60 ps. ``make formal`` models the clock gate as a clock enable, runs
  on ABC's PDR and ``dprove`` (no longer on Yices), proves NLMS control
  equal to release 2.0 and settles mutant survivor 102 by a property.

What was run
------------

The release run (run 025, record ``runs/025_release_2_1.rst``) cloned
commit 9feb77c into a clean folder beside the sign-off's lock folder and
ran, in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command built the design to GDS and signed it off under the
release bars (SIGNOFF PASS, 29 checks passed, nothing open), with the record
check finding every figure of ``runs/signoff.csv`` (closure run 024) within
its bound and the goals check holding the power at 60.291 mW and the die at
41,665 um2. Every own check of ``make signoff`` passed, the new ones among
them, and the base digest check failed on a moved DEF, as it must. The
second command wrote every hand-off view. The two commands took 75 minutes.

=====================================  =====================  =====================
Figure                                 Release 2.0 (run 021)  Release 2.1 (run 025)
=====================================  =====================  =====================
Power (workload, TT)                   70.26 mW               60.29 mW
Macro power                            40.675 mW              40.673 mW
Die area                               41,665 um2             41,665 um2
Setup at SS, functional mode           +10.0 ps               +6.8 ps
Setup at SS, shift mode                +7,537.9 ps            +7,517.6 ps
Hold at FF, at SS                      +17.5 ps, +49.7 ps     +17.0 ps, +46.8 ps
Mean clk insertion at SS and FF        377.6, 204.7 ps        373.1, 208.9 ps
Clock slew at SS and TT, skew at SS    56.0, 22.1, 32.6 ps    54.1, 26.4, 31.5 ps
Static IR drop                         1.25% (8.8 mV)         1.22% (8.5 mV)
Standard-cell leakage at SS            240.2 uW               266.9 uW
Vt mix by cell count                   SLVT 0.4%, RVT 86.3%   SLVT 0.5%, RVT 84.7%
Synthesized, placed cells              81,862, 93,350         79,788, 93,863
Cell area, utilization of the L        13,142 um2, 61.3%      13,261 um2, 61.7%
Clock gates, gated clk flip-flops      41, 6,084              205, 9,842
Scan chains                            6 x 1,597, 1,593, 83   6 x 1,604, 1,603, 83
Throughput, latency, freeze            9, 16 and 2 cycles     9, 16 and 2 cycles
Mutants (all modules, control logic)   28 of 30, 20 of 20     27 of 30, 18 of 20
=====================================  =====================  =====================

What was not run
----------------

* The DRC deck ran on the sign-off's draw and on seeds 2 to 23 and 31 of
  the same final DEF, all passing, which cover 283 of the 441 windows; 15
  undrawn windows hold logic cells (run 025, Section 4).
* No mutant draw other than the default one ran on release 2.1.
* As in 2.0: no silicon or chip-level timing, no LVS against
  transistor-level cell netlists, no antenna check, no dynamic IR drop or
  electromigration analysis and no ATPG.

Known limits
------------

* The lanes' operand loads change the lane's ``product`` port in cycles
  that nothing reads, so no unit proof covers them; the locked bench,
  coverage, mutants and the property of survivor 102 do.
* Survivors 3, 31 and 103 of the default mutant draw are real differences
  that the locked runs do not reach (test plan, Section 4).
* The selector and the 256x64 wrappers' read capture are not gated.
* The macro figure is 0.002 mW below release 2.0's, in the switching of the
  SRAMs' read-data nets; their clock-edge power is unchanged.
* Setup at SS is +6.8 ps against +10.0 ps, and the leakage at SS 266.9 uW
  against 240.2 uW.
* Power and IR drop rest on typical-only SRAM views and fixed SRAM
  estimates, so both are estimates.

4 Release 2.0
=============

Release 2.0 keeps the function of release 1.3, bit-exact and with the same
behaviour at every port and register, in an L of 85% of release 1.3's area
(a box of 204.12 um, 41,665 um2, against 221.40 um and 49,018 um2). The
abstract changes, so 2.0 is not a drop-in for 1.x; the pin sides and the pin
order stay. It holds the RTL, bench, constraints and flow of commit
437d019. Its final DEF has the digest of ``eco/base.sha256``
(e5952b2c0a5326ba35d9ccb87bd126a8bb3a3317e98b1fccd8b451f421f7a63b), the same
as in closure run 020.

What changed
------------

* Release 1.3's metal change is folded into the RTL (commit c6adb65): the
  RTL, model and bench patches are applied to the tree, and the patches,
  patch table and register moves have left ``eco/`` (they stay in commit
  2a7a648). The testbench of release 1.3, its case programs and expected
  results are locked, and the limits hold the outline goal (``die_area_um2``
  at most 41,665). ``make signoff`` is one pass on the final layout; the
  patch stage and the checks that learned used spares run only where
  ``eco/`` holds a patch table.
* The RTL holds 10.2% less cell area at synthesis (11,199 against 12,465
  um2, 81,862 against 90,659 cells, 11,258 against 12,776 flip-flops), with
  K = 6, every SRAM, every register and field of the map, every format and
  the one-cycle coefficient loop kept (run 018 gives where the area was,
  run 019 the changes). The lanes select half-width bases that one shared
  bank offers by phase, so their 36-bit estimate basis register and one of
  the two identical banks go. The basis generator forms its squares on its
  shared multipliers, the delay line captures its SRAM word once, the sum
  uses one accumulator for both parts, the NLMS control forms its step
  shifts over three phases, and the selector, spectrum and monitor hold
  fewer or narrower registers. Latency (16 cycles), freeze (2) and
  throughput (9) are unchanged, as the locked bench checks to the cycle.
* The outline was fixed at RTL freeze from a trial placement of the frozen
  RTL at the largest side that the goal allows (+10.5 ps of setup after
  placement, no global-route overflow; release 1.3's RTL placed at -2.6 ps
  there). The floorplan, regions, pin sides and order are release 1.3's on
  the smaller box; the spare grid (94 clusters on a 16.83 um grid) and the
  power grid (the same straps on M8 and M9) are laid out again for it.
* The bench gains its twelfth run, ``extremes``, which takes every lane of
  both branches through both coefficient bounds. The floorplan check and
  the scan chain tracer follow chains through clock inverters, which repair
  put on one chain.

What was run
------------

The release run (run 021, record ``runs/021_release_2_0.rst``) cloned
commit 437d019 into a clean folder beside the locked files and ran, in one
go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command built the design to GDS and signed it off under the
release bars (SIGNOFF PASS, 29 checks passed, nothing open), with the record
check finding every figure of ``runs/signoff.csv`` (closure run 020) within
its bound and the goals check holding the die at 41,665 um2. Every own check
of ``make signoff`` passed, and the base digest check failed on a moved DEF,
as it must. The second command wrote every hand-off view from the final
layout. The two commands took 69 minutes.

=====================================  =====================  =====================
Figure                                 Release 1.3 (run 017)  Release 2.0 (run 021)
=====================================  =====================  =====================
Die area                               49,018 um2             41,665 um2
Setup at SS, functional mode           +10.3 ps               +10.0 ps
Setup at SS, shift mode                +7,478.2 ps            +7,537.9 ps
Hold at FF, at SS                      +18.0 ps, +47.1 ps     +17.5 ps, +49.7 ps
Clock slew at SS and TT, skew at SS    54.5, 22.7, 38.2 ps    56.0, 22.1, 32.6 ps
Static IR drop                         1.45% (10.2 mV)        1.25% (8.8 mV)
Power (workload, TT)                   71.82 mW               70.26 mW
Standard-cell leakage at SS            307.3 uW               240.2 uW
Vt mix by cell count                   SLVT 1.0%, RVT 85.2%   SLVT 0.4%, RVT 86.3%
Synthesized, placed cells              90,659, 103,074        81,862, 93,350
Cell area, utilization of the L        14,617 um2, 56.1%      13,142 um2, 61.3%
Spare cells                            1,400 (20 used)        1,316 (none used)
Scan chains                            6 x 1,813, 1,815, 83   6 x 1,597, 1,593, 83
Wire length                            720,665 um             629,691 um
Throughput, latency, freeze            9, 16 and 2 cycles     9, 16 and 2 cycles
Bench runs                             11                     12
Mutants (all modules, control logic)   29 of 30, 20 of 20     28 of 30, 20 of 20
=====================================  =====================  =====================

What was not run
----------------

* The DRC deck ran on the sign-off's draw of 89 of the 441 windows, and one
  further draw (seed 2) on the same final DEF; together they cover 143
  windows. After the release, release 1.3's other seeds (3 to 23 and 31)
  ran on run 021's layout and passed: the 24 draws cover 285 windows, and
  16 undrawn windows hold logic cells (run 021's record, Section 6).
* No smaller outline was placed; the trial at the chosen side held +10.5
  ps after placement, 0.5 ps above the bar.
* As in 1.3: no silicon or chip-level timing, no LVS against
  transistor-level cell netlists, no antenna check, no dynamic IR drop or
  electromigration analysis and no ATPG.

Known limits
------------

* The lane and bank, basis generator, sum and NLMS changes move unit ports
  or internal cycles, so no unit proof covers them; a whole-design proof
  against release 1.3 ended undecided. The locked bench, coverage and
  mutants cover them. The selector, spectrum and monitor changes are proved
  equal to release 1.3 from reset (test plan, Section 5).
* Of the default mutant draw, the coefficient add's saturation compare is an
  equivalent mutant, and ``read_pending`` of a checkpoint SRAM wrapper held
  at 1 is not equivalent with the monitor's inputs free. After the release,
  on the same RTL, ``make formal`` proved that mutant equivalent in the
  context of the slot engine and monitor (test plan, Section 4); the
  sign-off's own count stays 28 of 30.
* Power and IR drop remain estimates on the SRAMs' typical-only views.
* The size is still about twice the requirements' estimate of 50,000 placed
  cells.

5 Release 1.3
=============

Release 1.3 adds a sticky residual-saturation flag to each branch's status
register, made in the metal layers alone on release 1.2's base layers. It
holds the RTL patches, bench, constraints and flow of commit 2a7a648. The
RTL, bench and scripts of release 1.2 stay in the tree as they were, so
``make`` rebuilds release 1.2's database first; release 1.3 is the change
on it. The final DEF of the rebuilt base has the digest of
``eco/base.sha256``
(1af6549ab85ab16c211ed1f7f3c4a17e9ae97c0f598ea963e2eebf9526cfb317), and the
patched DEF of release 1.3 has the digest
4dfee1a7540b47ed18dbf275793fb8ff9a0da3c68190f5c600c841f96b844892, both the
same as in closure run 014.

What changed
------------

* ``BR_STATUS`` bit 6 of each branch is "residual saturated" (RO/W1C,
  specification, Section 8.5). It is set at the end of the cycle that forms
  a residual of that branch saturated in I or Q (the condition that sets
  bit 2 or 3 of ``m_res_tuser``), and stays set until the host writes
  ``BR_STATUS`` of that branch with bit 6 at 1, or a core reset. A register
  reset leaves it, and a saturation in the clearing write's access cycle
  wins, so no clip is lost. The reset value of ``BR_STATUS`` stays 0x10000.
  Bit 6 of releases 1.0 to 1.2 read 0.
* The RTL change is one register per branch in the monitor, its clear
  decoded beside the refused flag's clear, and bit 6 of the status word.
  It stands as ``eco/rtl.patch`` on release 1.2's RTL; the model and bench
  changes stand as ``eco/model.patch`` and ``eco/bench.patch``. ``make
  eco-src`` applies them to a copy under ``build/eco/src``.
* The bench gains the ``sticky`` run (11 of the 12 runs that the sign-off
  allows), with an exact-cycle sweep of reads and clearing writes around a
  saturating residual on each branch, and scenarios in the ``resets`` and
  ``swap`` runs. Of the expected results of earlier cases only one
  ``BR_STATUS`` read of the ``saturate`` run changed, since it now reads
  bit 6 at 1 (test plan).
* The layout is release 1.2's, changed by the patch stage (``make patch``,
  stage folder ``build/flow/patch/``) from the table ``eco/patch.tsv``:
  20 spare cells of six clusters (2 SDFHx1, 1 BUFx2, 4 INVx1, 6 NAND2x1,
  4 NOR2x1, 3 OAI22x1), rewired in metal, with no cell added, removed,
  moved, resized or swapped. The two new flip-flops take their clocks from
  the nearest ``clk`` leaves and join scan chain 4, which grows from 1,813
  to 1,815 flip-flops. 1,380 spares are left (198 flip-flops, 982 gates
  and buffers, and the 200 tie cells), and the patch stage refuses the 20
  used (integration notes, Section 7.3).
* The masks M1 to M7 and V1 to V6 change; M8, M9, V7, V8, V9 and Pad, the
  grid and every cell, tap and filler stay as released. The specification
  (Section 13.4) and the integration notes (Section 7.2), which said that
  M1 stays, are corrected: a used spare's pins lie on M1 and each via to
  them carries an M1 enclosure.
* The own checks learn used spares: the floorplan check holds each used
  spare to the patch table's nets and each unused one to its ties, the scan
  shift reads chain lengths from the patched netlist, and a new ``clk``
  flip-flop may join only a ``clk`` chain, each with a fail case in CI. The
  patch script stops on a bad patch (a used spare, a cell that is no spare,
  an input left on no net), and the base digest check stops on an altered
  DEF. The patch script's fail case runs in CI, and the digest check's in
  ``make signoff``.
* The change's sign-off configuration (``signoff/pimc_patch.toml``)
  includes the locked limits unchanged and adds the frozen check against
  release 1.2's final database, the patched RTL, netlist and bench, and
  the patched RTL synthesized by the project's synthesis for ``equiv``.

The record of the change is ``runs/014_eco.rst``.

What was run
------------

The release run (run 017, record ``runs/017_release_1_3.rst``) cloned
commit 2a7a648 into a clean folder beside the locked limits and ran, in one
go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command rebuilt release 1.2's base, signed it off as before
(SIGNOFF PASS, 29 checks passed, the frozen check not applicable, nothing
open), showed the base digest check failing on a moved DEF, applied the
patch and signed off the change under the release bars (SIGNOFF PASS, 30
checks passed, the frozen check among them with 0 cells added, removed,
resized or moved and 51 nets rerouted, nothing open). The record
check of each found every figure of ``runs/signoff.csv`` (run 014) equal.
Every own check of ``make signoff`` passed on both layouts. The second
command wrote every hand-off view from the patched layout. The two commands
took 107 minutes. The DRC check had been run again with further seeds on
the same patched DEF (run 014).

=====================================  =====================  =====================
Figure                                 Release 1.2 (run 013)  Release 1.3 (run 017)
=====================================  =====================  =====================
Setup at SS, functional mode           +10.3 ps               +10.3 ps
Setup at SS, shift mode                +7,478.2 ps            +7,478.2 ps
Hold at FF, at SS                      +18.0 ps, +47.1 ps     +18.0 ps, +47.1 ps
Clock slew at TT, skew                 22.7 ps, 25.8 ps       22.7 ps, 25.8 ps
Static IR drop                         1.45% (10.2 mV)        1.45% (10.2 mV)
Power (workload, TT)                   71.82 mW               71.82 mW
Standard-cell leakage at SS            307.3 uW               307.3 uW
Vt mix by cell count                   SLVT 1.0%, RVT 85.2%   SLVT 1.0%, RVT 85.2%
Placed cells                           103,074                103,074
Spare cells used, left                 0, 1,400               20, 1,380
Scan chains                            7 x 1,813, 83          6 x 1,813, 1,815, 83
Wire length                            720,096 um             720,665 um
Die area (L of 36,763 um2)             49,018 um2             49,018 um2
Throughput, latency, freeze            9, 16 and 2 cycles     9, 16 and 2 cycles
Bench runs                             10                     11
Mutants (all modules, control logic)   29 of 30, 20 of 20     29 of 30, 20 of 20
=====================================  =====================  =====================

Every path through the new logic has at least +52.6 ps of setup slack at SS
and +40.0 ps of hold slack at FF (run 014, Section 6); the five worst paths
of each check are release 1.2's, with the same slacks.

What was not run
----------------

* No DRC draw was made on the release run's own layout beyond the
  sign-off's default draw; the further draws of run 014 ran on the same
  patched DEF, byte for byte, and with the release draw cover 330 of the
  529 windows, as on release 1.2.
* As in 1.2: no silicon or chip-level timing, no LVS against
  transistor-level cell netlists, no antenna check, no dynamic IR drop or
  electromigration analysis and no ATPG.

Known limits
------------

* The change moved M5 to M7 on seven existing nets whose branches found M2
  to M4 full near the spares. Three ways of keeping those masks were tried
  and none is used (run 014, Section 4). A change that must keep M5 to M7
  needs its gates within a few microns of its sources.
* Of the 59 windows through which the touched nets run, 56 were drawn by
  the DRC deck; the three left, (5,7) to (5,9), hold wiring of the change
  beside the middle SRAMs and are not checked by the deck.
* No mutant of the draws examined lands in the new flag's logic. Its lines
  and branches are covered in full, and mutants planted there by hand were
  each caught by the bench (run 014, Section 11).
* The bench's exact-cycle sweep avoids ``reg_clk`` edges that coincide
  with ``clk`` edges, so the specification's clause on such an edge is not
  exercised.
* The limits of releases 1.0 to 1.2 (Sections 4 to 6) stand.

6 Release 1.2
=============

Release 1.2 adds spare cells for metal-only changes. It holds the RTL,
bench, constraints and flow of commit 91e8113. The RTL and the constraints
are those of releases 1.0 and 1.1; the layout is the same, byte for byte,
as that of closure run 012.

What changed
------------

* 100 clusters of RVT spare cells stand on a grid of 18.27 um over the rows
  of the L (specification, Section 13.4): in each, two SDFHx1 flip-flops, a
  BUFx2, two each of INVx1, NAND2x1 and NOR2x1, an AOI22x1, an OAI22x1 and
  an XOR2x2, with a TIELOx1 for each of its two rows. That is 1,400 cells
  and 177.9 um2 (1.2% of the cell area), and every logic cell lies within
  12.78 um of a whole cluster (at most 15 um). Inputs are tied low, outputs
  open, and the flip-flops are off the clock tree and the scan chains.
* A flow step places the clusters after the first global placement, from
  the floorplan's rows, SRAMs and notch. Spares are FIRM, and all but the
  flip-flops are dont_touch, so no later step moves or changes them. The
  floorplan check of the final layout holds each spare to its planned
  place and ties.
* The own checks count the spares: the floorplan check (by type, reach, a
  fail case in CI), the Vt-mix and leakage reports (lines of their own),
  the clock and insertion reports, and the equivalence summary.
* The testbench's saturate run lands an update that saturates below -2^19
  on the staging register of an outgoing coefficient, so the last untested
  mutant of the test plan is caught.
* Document fixes: the register map's columns for ``MON_WINDOW_LOG2`` and the
  per-group registers, and the numbering of these notes.

The record of the spare cells is ``runs/012_spares.rst``, and the
integration notes (Section 7) say how a metal-only change uses them.

What was run
------------

The release run (run 013, record ``runs/013_release_1_2.rst``) cloned
commit 91e8113 into a clean folder beside the locked limits and ran, in one
go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The sign-off ended SIGNOFF PASS (29 checks passed, the rest not applicable, nothing open), with its record check within 2%
of the figures of run 012. The DRC check was run again with further seeds
on the same layout.

=====================================  =====================  =====================
Figure                                 Release 1.1 (run 010)  Release 1.2 (run 013)
=====================================  =====================  =====================
Setup at SS, functional mode           +9.9 ps                +10.3 ps
Hold, worst corner (FF)                +17.9 ps               +18.0 ps
Clock slew at TT, skew                 22.4 ps, 17.6 ps       22.7 ps, 25.8 ps
Static IR drop                         1.45% (10.2 mV)        1.45% (10.2 mV)
Power (workload, TT)                   71.7 mW                71.8 mW
Standard-cell leakage at SS            274.8 uW               307.3 uW
Standard-cell leakage at TT            24.8 uW                30.9 uW
Vt mix by cell count                   SLVT 0.1%, RVT 83.6%   SLVT 1.0%, RVT 85.2%
Spare cells                            none                   1,400 in 100 clusters
Placed cells                           101,123                103,074
Die area (L of 36,763 um2)             49,018 um2             49,018 um2
Throughput, latency, freeze            9, 16 and 2 cycles     9, 16 and 2 cycles
Mutants (all modules, control logic)   29 of 30, 20 of 20     29 of 30, 20 of 20
=====================================  =====================  =====================

What was not run
----------------

* No metal-only change has been made on this layout, so the procedure of
  the integration notes and the frozen check it names are not yet
  exercised.
* As in 1.1: no silicon or chip-level timing, no LVS against
  transistor-level cell netlists, no antenna check, no dynamic IR drop or
  electromigration analysis and no ATPG.
* The sign-off's DRC deck runs on a draw of the die's windows. The release
  draw and the 23 further seeds of release 1.1, all passing, cover 330 of
  the 529 windows. The 121 windows of the empty notch and 78 along the
  die's edges and beside the SRAMs, 33 of them with logic cells (18 with
  spare cells), were drawn by none and are not checked by the deck
  (release record, Section 5).

Known limits
------------

* The limits of releases 1.0 and 1.1 (Sections 5 and 6) stand, except that
  the saturation mutant is now caught: two mutants stay known weaknesses of
  the testbench (test plan, Section 4).
* The placement that the spares perturbed left more SLVT after the clock
  tree's repair (999 cells after the recovery, 147 in 1.1), which costs
  32.5 uW of the leakage at SS, and the clock skew rose from 17.6 to
  25.8 ps.
* The timing from the views alone is within 3.6 ps of the sign-off, against
  0.4 ps in 1.1. The difference is on port paths, whose budgets count from
  a reference register that the standalone SDC chooses over all three
  corners and the sign-off for each corner alone (run 012, Section 7).

7 Release 1.1
=============

Release 1.1 cuts the hot leakage of the macro. It holds the RTL, bench,
constraints and flow of commit 9c6457b. The RTL, the bench and the
constraints are those of release 1.0; the layout is the same, byte for
byte, as that of run 009.

What changed
------------

* SLVT stays barred at the global-route repair and the ECO round. Release
  1.0's global-route repair had moved some 7,000 cells to SLVT, over half
  of the block's leakage at SS, for a miss that RVT and LVT close too.
* A recovery stage on the routed design moves SLVT and LVT cells one
  flavour slower wherever the slack of both modes allows, timing setup at
  SS and hold at SS and FF after every pass. No wire changes.
* The recovery and final stages time on OpenROAD's extraction with the
  kit's rules and via resistances, which matches the sign-off's. The views'
  SPEF is that extraction, delivered once for all three corners
  (``pimc.spef``), and the timing from the views is within 0.4 ps of the
  sign-off in every mode and corner, TT included.
* New reports and checks: ``make leakage-report`` (leakage by unit and cell
  class, cells binned by slack), ``make equivalence-final`` (the final
  netlist proved equal to the RTL), and ``make drc-seeds`` with ``make
  drc-windows`` (the sign-off's DRC over further draws of windows).

The record of the recovery work is ``runs/008_leakage.rst``.

What was run
------------

The release run (run 010, record ``runs/010_release_1_1.rst``) cloned commit
9c6457b into a clean folder beside the locked limits and ran, in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The sign-off ended SIGNOFF PASS (29 checks passed, the rest not applicable,
nothing open), with its record check within 2% of the figures of run 009.
The DRC check was run again with further seeds on the same layout.

=====================================  =====================  =====================
Figure                                 Release 1.0 (run 007)  Release 1.1 (run 010)
=====================================  =====================  =====================
Setup at SS, functional mode           +21.8 ps               +9.9 ps
Hold, worst corner (FF)                +18.0 ps               +17.9 ps
Clock slew at TT, skew                 22.4 ps, 18.9 ps       22.4 ps, 17.6 ps
Static IR drop                         1.45% (10.2 mV)        1.45% (10.2 mV)
Power (workload, TT)                   72.1 mW                71.7 mW
Standard-cell leakage at SS            730.6 uW               274.8 uW
Standard-cell leakage at TT            95.9 uW                24.8 uW
Vt mix by cell count                   SLVT 7.2%, RVT 64.3%   SLVT 0.1%, RVT 83.6%
Placed cells                           100,907                101,123
Die area (L of 36,763 um2)             49,018 um2             49,018 um2
Throughput, latency, freeze            9, 16 and 2 cycles     9, 16 and 2 cycles
Mutants (all modules, control logic)   29 of 30, 20 of 20     29 of 30, 20 of 20
=====================================  =====================  =====================

What was not run
----------------

* No silicon or chip-level timing. The Liberty models of the views are
  written at SS, TT and FF, but only the flat netlist is timed from the
  views, not the models themselves.
* No LVS against transistor-level cell netlists, no antenna check, no
  dynamic IR drop or electromigration analysis and no ATPG, as in 1.0.
* The sign-off's DRC deck runs on a draw of the die's windows. The release
  draw and 23 further seeds, all passing, cover 327 of the 529 windows. The
  121 windows of the empty notch and 81 along the die's edges and beside
  the SRAMs, 29 of them with logic cells, were drawn by none and are not
  checked by the deck (release record, Section 5).

Known limits
------------

* The limits of release 1.0 (Section 6) stand.
* The recovery leaves the critical paths with about 10 ps of setup slack at
  SS, against 21.8 ps in release 1.0.
* The recovery is greedy and moves back more cells than it must; 5,859 LVT
  cells with over 50 ps of slack stay LVT (run 008, Section 4).

8 Release 1.0
=============

Release 1.0 is the first hand-off of the ``pimc`` hard macro. It holds the
RTL, constraints and flow of commit e5d4ef3. The RTL is that of the freeze
(commit 2fbe6c8) with the registered FFT beat of commit 719fb78, and the
layout is the same, byte for byte, as that of runs 005 and 006.

What was run
------------

The release run (run 007, record ``runs/007_release_1_0.rst``) cloned commit
e5d4ef3 into a clean folder beside the locked limits and ran, in one go:

.. code-block:: text

   THREADS=8 make signoff SIGNOFF_CORES=4 SIGNOFF_ARGS=--release
   THREADS=8 make views

The first command rebuilt the design from synthesis to the merged GDS, ran
the project's own checks (Vt mix, floorplan, clock report, hand-off views
with the abstract and GDS notch checks, scan shift and the four-state reset
check on the RTL and the final netlist), ran the whole sign-off under its
release bars, timed the layout from the views alone and wrote the insertion
report. The sign-off ended SIGNOFF PASS (29 checks passed, the rest not applicable, nothing open), with its record check within 2% of the
figures of run 006 (``runs/signoff.csv``). The second command wrote every
hand-off view from the same build.

The table below gives the main figures of the release.

=====================================  ===============================
Figure                                 Release 1.0 (run 007)
=====================================  ===============================
Setup at SS, functional mode           +21.8 ps at 904.224 ps
Hold, worst corner (FF)                +18.0 ps
Clock slew at TT, skew                 22.4 ps, 18.9 ps
Static IR drop                         1.45% (10.2 mV), an estimate
Power (workload, TT)                   72.1 mW, an estimate
Vt mix by cell count                   SLVT 7.2%, RVT 64.3%
Placed cells                           100,907
Die area (L of 36,763 um2)             49,018 um2
Throughput, latency, freeze            9, 16 and 2 cycles
Mutants (all modules, control logic)   29 of 30, 20 of 20
=====================================  ===============================

What was not run
----------------

* No silicon or chip-level timing: the views were timed alone, not in the
  chip. The TT timing model was written but not timed from the views.
* No LVS against transistor-level cell netlists: the kit has no LVS deck, so
  the sign-off traces the GDS's metal and vias to the cells' pins.
* No antenna check: the kit has no antenna rules.
* No dynamic IR drop or electromigration analysis.
* No ATPG: the scan chains are checked by a shift simulation only.

Known limits
------------

* Power and IR drop rest on the SRAMs' typical-only views and the
  requirements' SRAM power estimates.
* The macro places about twice the requirements' estimate of 50,000 cells,
  at ``K`` = 6, the smallest value that the architecture accepts.
* The standalone SDC names one reference pin for each clock, chosen over
  the three corners, and fits only this layout (integration notes,
  Section 6.3).
* The timing models leave out the path exceptions that end on a clock
  (integration notes, Section 6.2).
* Three mutants stay known weaknesses of the testbench (test plan,
  Section 4).
