.. ---------------------------------------------------------------------------
.. 023_rtl_freeze.rst : RTL freeze of release 2.1 and its layout trials
.. ---------------------------------------------------------------------------

Run 023: RTL freeze of release 2.1
==================================

Release 2.1 gates the clocks of the register banks that load in a minority
of the slot's cycles and holds the operands of multipliers and wide adders
in cycles whose result is not taken, against the power report of release
2.0 (run 022). Every RTL change landed before the closure run, so the RTL
of commit 107fe52 is the frozen RTL; its last RTL change is commit 923f110.
This record gives each change with what covers it, the freeze figures beside
release 2.0's, and three layout trials that fixed the clock tree. Synthesis
and layout ran at ``THREADS=8`` on this machine.

1 Changes by unit
-----------------

The table gives the gates that each unit gained, the flip-flops behind a
gate in the synthesized netlist (counted by tracing each flop's clock pin
to an ICG's output) and what proves the unit.

==================  ========  ==============  ==============  ============================================
Unit                Gates     Gated flops,    Isolation       Cover
                    added     2.0 to 2.1
==================  ========  ==============  ==============  ============================================
Lanes (12)          96 (24    4,164 to 4,164  multiplier      update split: eqcheck, mode reset,
                    gone)                     operands        EQUIVALENT. Operand loads: NOT EQUIVALENT at
                                                              the product port in unused cycles, so bench,
                                                              coverage, mutants and a property (survivor
                                                              102)
Sum (2)             10        0 to 412                        eqcheck, mode reset, EQUIVALENT
Monitor (2)         24        82 to 1,198     squarer, final  eqcheck, mode reset, EQUIVALENT; make formal
                                              compare         on the gated monitor
Spectrum (2)        8         974 to 1,230    power and       eqcheck, mode reset, EQUIVALENT (wrapper
                                              excess adders   too)
Basis generator     8         0 to 453        magnitude sum,  eqcheck, mode reset, EQUIVALENT
                                              one rounding
Basis power         7         0 to 192                        eqcheck, mode reset, EQUIVALENT
Delay line          1         0 to 64                         eqcheck, mode reset, EQUIVALENT
Slot engine         4         0 to 465                        eqcheck, mode reset, EQUIVALENT
NLMS control (2)    6         0 to 184                        eqcheck: no answer; make formal: miter
                                                              against release 2.0 from reset, equivalent
Register file       22        0 to 616                        eqcheck, mode reset, EQUIVALENT
Selector (2)        0         0 to 0                          unchanged
==================  ========  ==============  ==============  ============================================

The gated flip-flops of the clk domain rose from 6,084 to 9,842 of 11,225
(11,308 with the 83 of reg_clk). Every gate's enable holds the synchronized
reset: ``make check-gate-reset`` proved 204 gates enabled in reset, with the
basis bank's gate the one listed exception. The selector was tried with
gates by decision phase in five versions, and each ended without an answer
in the unit proof (227 to 245 points undecided), so it was left unchanged.
The 256x64 wrappers' read capture (41 flip-flops in each monitor copy)
stays on the free clock, because gating it would change the wrapper's
ports. No SRAM access was found that no output uses, so the accesses per
slot are those of release 2.0 (delay line one write and one read, spectrum
one read and one write a beat, checkpoint SRAM as scheduled).

2 Freeze figures
----------------

The table sets the synthesized design and the placement's power estimate
beside release 2.0's (run 022). The placement estimate is ``make
power-place``: the workload on the placed netlist, parasitics from
placement, TT, with the tree not yet built.

===============================  ===============  ===============
Figure                           Release 2.0      Freeze
===============================  ===============  ===============
Cells, flat synthesis            81,868           79,794
Cell area, flat synthesis        16,702 um2       16,545 um2
Flip-flops                       11,256           11,308
Flip-flops behind a gate         6,084            9,842
Clock gates                      41               205
Placed cells                     87,062           85,338
Sequential, placement            12.872 mW        6.735 mW
Combinational, placement         9.577 mW         8.310 mW
Clock nets, placement            0.763 mW         0.675 mW
Without macros, placement        23.212 mW        15.720 mW
===============================  ===============  ===============

The placement estimate by unit, in mW:

=========================  ===========  ======  ======
Unit                       Release 2.0  Freeze  Change
=========================  ===========  ======  ======
Lanes                      11.174       8.652   -2.522
Monitor                    2.635        1.216   -1.419
Basis generator            2.018        1.597   -0.421
Spectrum                   1.191        0.470   -0.721
Registers                  0.873        0.023   -0.850
Slot and residual queue    0.758        0.241   -0.517
Sum                        1.652        1.217   -0.435
Basis power                0.734        0.571   -0.163
Selector                   0.749        0.742   -0.007
NLMS                       0.356        0.147   -0.209
Delay                      0.175        0.086   -0.089
Basis bank                 0.217        0.219   +0.002
Several units              0.519        0.379   -0.140
=========================  ===========  ======  ======

The synthesis report by unit (``build/flow/synth/units.rpt``) moved by
less than 6% in every unit, except the register file (2,937 to 2,266 cells,
its hold multiplexers gone) and the monitor (5,238 to 4,847).

3 Layout trials
---------------

Trial 1 (the lanes, sum, monitor and register file merged) reached the
final layout at +10.2 ps of setup at SS and drew 64.527 mW on the workload
in the sign-off's power check. Its mean ``clk`` insertion delay was
415.5 ps at SS and 224.5 ps at FF, against 377.6 and 204.7 ps in release
2.0. The chip's tree balances the macro's clock pin at that mean, so it
must stay within 10 ps. The cause is the gated structure. Each gate adds
its own stage and a leaf below it (for example
``clkbuf_leaf_14_clk`` at 336 ps, the ICG at 364 ps, two buffers to the
flop at 440 ps), and the tree pads every free register to the gated depth:
the ungated flops moved from 375.3 to 415.8 ps. The tree builder went from
930 to 1,299 buffers and from a depth of 7 to 9 to one of 8 to 9.

Clock tree variants were built on the trials' placements and measured with
parasitics estimated from placement (``all sinks`` mean at SS). Release
2.0's tree, measured the same way, reads 391.1 ps.

===========================================  ==========  ==========
Tree                                         Trial 1     Freeze
===========================================  ==========  ==========
BUFx4 to BUFx12, root BUFx12 (release 2.0)   430.6       409.2
Same, gate copies allowed                    430.6
ICGs sized x2 to x5 by fanout                459.7
Buffers at most 120 um apart                 446.3
BUFx4 to BUFx24, root BUFx24                 377.3       402.3
BUFx4 to BUFx16f, root BUFx24                366.5       369.9
BUFx4 to BUFx16f, root BUFx16f               375.3       373.3
BUFx4 to BUFx24, root BUFx12                             384.9
BUFx4 to BUFx16f, root BUFx16f, one more                 397.4
BUFx16f ahead of the root
===========================================  ==========  ==========

Larger gates made the tree deeper (depth 9 to 12), and the builder took
no gate copies. Larger tree buffers reach the gates in fewer levels. The freeze was taken to the final layout
twice:

* Trial 2, BUFx16f tree with one BUFx16f ahead of the root: 391.0 ps at SS
  and 219.1 ps at FF (+13.4 and +14.4 ps), so it failed the insertion
  check, and no size of that one buffer brought both corners inside (the
  best, BUFx6f, gave +8.4 and +11.2 ps). It drew 60.767 mW on the
  workload, with +10.0 ps of setup at SS.
* Trial 3, BUFx4 to BUFx24 with a BUFx12 root: 373.4 ps at SS and 209.7 ps
  at FF (-4.2 and +5.0 ps), setup +8.4 ps at SS, hold +17.5 ps at FF, and
  the sign-off's slack and electrical checks passed on it. This is the tree
  of the closure run.

Trial 3's clock report found 69.8 and 61.5 ps of slew at SS at the clock
pins of two SRAMs. The flow hangs each SRAM on a buffer beside the driver
of the nearest free leaf, and with most registers gated that leaf lay 51.8
and 33.9 um away. On the same wires, a BUFx16f in place of the BUFx8 gives
52.1 ps at the worst pin and clocks the SRAMs 13 ps earlier, so the flow
now uses it, and the clock report fails on a sink slew over 60 ps.

4 Checks at freeze
------------------

* Locked bench, 12 runs: pass, 16 of 16 items, interval 9, latency 16,
  freeze 2, 19,412 cycles.
* Coverage: 100% of lines (1,532), 99.4% of branches (649 of 653). The
  four open branches are the else arms of load conditions kept behind a
  gate (monitor line 675, slot engine lines 132 and 153), which the gate
  opens only when the condition holds, and the step shift's bound in NLMS
  control (line 128), which no run reaches, as in release 2.0.
* Mutants (default draw): 27 of 30 caught, 3 others proved equivalent by
  the sign-off and 1 set aside, and 18 of 20 in control logic, 1 other
  proved equivalent (bars 26 and 14). Survivors are listed in the
  test plan, Section 4: 3 (a read-data bit of a spectrum SRAM wrapper
  stuck at 0, a baseline bit that no run sets), 13 (the coefficient add's
  saturation compare, known), 31 (a bit of the monitor's coefficient
  magnitude check, a value that no run reaches), 102 (the lane's update
  window held at 1, whose extra operand loads no output uses, proved by a
  property of ``make formal``) and 103 (the monitor's held I part loaded in
  every cycle with part 0 selected, which changes a Q write only where
  other write data came after the last I write, a sequence that the locked
  runs lack).
* ``make formal``: every case as expected, 11 cases, 5 min at
  ``FORMAL_JOBS=4``.
* Four-state reset check on RTL: pass.

5 Not run or open
-----------------

* The lanes' operand loads change the lane's ``product`` port in cycles
  that nothing reads, so no unit proof covers them, and no proof of the
  six lanes with the sum against release 2.0 was tried.
* Survivor 103 is a real difference that the locked runs do not reach.
* The selector and the 256x64 wrappers' read capture stay ungated.
